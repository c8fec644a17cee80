# Top-level database from a DEF

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
read_def $env(DEF_FILE)
write_db $env(DB_FILE)
