# usage: PICTURE_DB=... PICTURE_DEF=... openroad -exit flow/picture.tcl
read_db $::env(PICTURE_DB)
write_def $::env(PICTURE_DEF)
