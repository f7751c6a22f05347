# A stage table whose hundredth instance line has lost its place and status:
# the area report must stop on it as an unparsed line
BEGIN { FS = OFS = "\t" }
$1 == "inst" && ++count == 100 { print $1, $2, $3; next }
{ print }
