# A saved stage as DEF, for tools that cannot read the database

read_db $::env(FLOW_RESULTS)/$::env(STAGE).odb
write_def $::env(FLOW_RESULTS)/$::env(STAGE).def
