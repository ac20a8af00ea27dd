# the data pins of log_tag[3] and log_tag[4] trade nets in the edits

{
  line[NR] = $0
}

$1 == "{u_maint.log_tag\\[3\\]$_DFF_P_}" && $2 == "D" {
  three = NR
}

$1 == "{u_maint.log_tag\\[4\\]$_DFF_P_}" && $2 == "D" {
  four = NR
}

END {
  if (!three || !four) {
    print "eco_log_tag_swap: no data pins of log_tag[3] and log_tag[4]" > "/dev/stderr"
    exit 1
  }
  split(line[three], first, " ")
  split(line[four], second, " ")
  sub(/[^ ]+$/, second[3], line[three])
  sub(/[^ ]+$/, first[3], line[four])
  for (number = 1; number <= NR; number++) {
    print line[number]
  }
}
