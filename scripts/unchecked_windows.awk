# The windows that a DRC run record names as unchecked, as a column and row
# table for scripts/drc_windows.py --needed. The record lists them under
# "Base windows not checked" and "Strip windows not checked", one line a
# row: "  row N: columns C1 C2 ...". Usage:
#   awk -v outline=base -f scripts/unchecked_windows.awk runs/RECORD.rst
BEGIN {
  if (outline != "base" && outline != "strip") {
    print "unchecked_windows: give -v outline=base or strip" > "/dev/stderr"
    exit 1
  }
  print "column\trow"
}
/^Base windows not checked/ { part = "base" }
/^Strip windows not checked/ { part = "strip" }
part == outline && /^  row +[0-9]+: columns/ {
  row = $2
  sub(":", "", row)
  for (i = 4; i <= NF; i++) {
    print $i "\t" row
    count++
  }
}
END {
  if (outline != "" && count == 0) {
    print "unchecked_windows: no " outline " windows in the record" > "/dev/stderr"
    exit 1
  }
}
