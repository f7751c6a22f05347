# Abstract LEF of the routed block
# Every layer that the block uses is blocked over its whole area, so the top
# routes over it only on layers it leaves free.

read_db $::env(LAYOUT_DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF_VIEW)
