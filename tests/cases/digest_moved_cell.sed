# One flop of release 3.2 moved right by one site (0.46 um): the digest check must name its row and the flop
/^COMPONENTS /,/^END COMPONENTS/{
  s/^\(    - u_core_reset\.first\$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( \)752560 666400 \() S ;\)$/\1753020 666400 \2/
}
