# key_valid ten tracks up, res_valid on M4, scan_in[0] and scan_out[0] swapped

/^PINS / {
  pins = 1
}

/^END PINS/ {
  pins = 0
}

pins && $1 == "-" {
  pin = $2
  if (pin == "scan_in[0]") {
    gsub(/scan_in\[0\]/, "scan_out[0]")
  } else if (pin == "scan_out[0]") {
    gsub(/scan_out\[0\]/, "scan_in[0]")
  }
}

pins && pin == "key_valid" && $2 == "FIXED" {
  $5 += 480
}

pins && pin == "res_valid" && $2 == "LAYER" {
  $3 = "M4"
}

{
  print
}
