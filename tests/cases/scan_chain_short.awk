# chain 3 one flop shorter than stitched
BEGIN { FS = OFS = "\t" }
$1 == 3 { $3 = $3 - 1 }
{ print }
