# One flop of release 2.1 moved right by one site (0.46 um): the digest check must name its row and the flop
/^COMPONENTS /,/^END COMPONENTS/{
  s/^\(    - u_core_reset\.first\$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( \)351900 658240 \() N ;\)$/\1352360 658240 \2/
}
