# key_valid one track up and res_valid on M4 in the abstract

$1 == "PIN" {
  pin = $2
}

pin == "key_valid" && $1 == "RECT" {
  $3 += 0.048
  $5 += 0.048
}

pin == "res_valid" && $1 == "LAYER" {
  $2 = "M4"
}

{
  print
}
