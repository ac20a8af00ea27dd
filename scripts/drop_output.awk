# the port leaves the module header, and its declaration turns into a wire,
# so its drivers stay as they are

!done && /^module / {
  header = 1
}

header {
  if ($1 == port ",") {
    removed = 1
    next
  }
  if ($1 == port ");") {
    sub(/,$/, ");", held)
    removed = 1
  } else {
    if (held != "") {
      print held
    }
    held = $0
  }
  if ($0 ~ /\);$/) {
    print held
    header = 0
    done = 1
  }
  next
}

$1 == "output" && ($2 == port ";" || $3 == port ";") {
  $1 = " wire"
  declared = 1
}

{
  print
}

END {
  if (!removed || !declared) {
    print "drop_output: no output " port " in the module header" > "/dev/stderr"
    exit 1
  }
}
