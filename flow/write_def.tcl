# DEF of a saved stage for the checks
read_db $::env(KL_ODB)
write_def $::env(KL_DEF)
