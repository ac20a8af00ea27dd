# the first plain inverter, which drives a data net, becomes a clock inverter
!done && $1 == "-" && $3 ~ /^INVx[0-9]+_ASAP7_75t_R$/ {
  sub($3, "CKINVDCx5p33_ASAP7_75t_R")
  done = 1
}
{ print }
