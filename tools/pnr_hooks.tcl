# options of laypnr that OpenROAD does not have

proc tool_options {command} {
  switch $command {
    clock_tree_synthesis {
      # without a bound the tree builder spends skew on timing
      return [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
    }
    repair_hold {
      # without it, ends that meet the margin narrowly are padded too, which
      # took 2,000 buffers at global route for one failing end
      return [list -hold_missed_only]
    }
    eco_repair_setup {
      # on a routed layout only cells of failing paths change and none move,
      # so that few nets are routed again
      return [list -few_cells -skip_cell_moves]
    }
    eco_repair_hold {
      return [list -skip_cell_moves]
    }
  }
  return {}
}
