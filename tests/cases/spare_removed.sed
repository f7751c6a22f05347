# One spare cell taken out of COMPONENTS alone: the spare check must report it missing
/^COMPONENTS /,/^END COMPONENTS/{
  /^ *- spare_5_1_nand2_2_0 /d
}
