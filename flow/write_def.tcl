# A layout database written out as DEF for sign-off and pictures
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
