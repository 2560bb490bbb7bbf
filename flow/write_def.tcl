# DEF of a saved stage, for sign-off and pictures

read_db $::env(ODB_IN)
write_def $::env(DEF_OUT)
