# Moves the reorder write clock gate one site (0.46 um) to the right
$1 == "-" && $2 == "u_reorder.u_write_gate.u_cell" {
  for (field = 3; field < NF; field++) {
    if ($field == "(") {
      $(field + 1) += 460
      break
    }
  }
}
{ print }
