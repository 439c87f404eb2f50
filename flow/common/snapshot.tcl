# DEF of a database for the layout picture
read_db $::env(SNAPSHOT_DB)
write_def $::env(SNAPSHOT_DEF)
