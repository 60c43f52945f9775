global_connect
write_db $stage_output.odb
write_def $stage_output.def
