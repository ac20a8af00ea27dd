# one input pin of a result stage spare takes the net of a later pin that
# lies on another net
{ line[NR] = $0 }
/^# spare pins/ { block = 1 }
/^} \{/ { block = 0 }
block && $1 ~ /^spare_result_stage_/ && $2 != "Y" { pins[++count] = NR }
END {
  for (i = 1; i <= count && !chosen; i++) {
    split(line[pins[i]], first)
    for (j = i + 1; j <= count; j++) {
      split(line[pins[j]], later)
      if (later[3] != first[3]) {
        line[pins[i]] = "  " first[1] " " first[2] " " later[3]
        chosen = 1
        break
      }
    }
  }
  for (n = 1; n <= NR; n++) print line[n]
}
