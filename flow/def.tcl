# DEF of a database, for the placement map and the SLVT count: ODB=... DEF=... openroad flow/def.tcl
read_db $::env(ODB)
write_def $::env(DEF)
