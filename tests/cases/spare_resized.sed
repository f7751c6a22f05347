# One spare cell given a stronger master: the spare check must report the new cell
/^COMPONENTS /,/^END COMPONENTS/{
  s/^\( *- spare_5_1_xor2_2_0 \)sky130_fd_sc_hd__xor2_2 /\1sky130_fd_sc_hd__xor2_4 /
}
