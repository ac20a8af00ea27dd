# moves the first placed component by one database unit in x
!done && /^ *- .* \+ PLACED \( -?[0-9]+ -?[0-9]+ \)/ {
  match($0, /\+ PLACED \( -?[0-9]+/)
  head = substr($0, 1, RSTART + 10)
  x = substr($0, RSTART + 11, RLENGTH - 11)
  rest = substr($0, RSTART + RLENGTH)
  $0 = head (x + 1) rest
  done = 1
}
{ print }
