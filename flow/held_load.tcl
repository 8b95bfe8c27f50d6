# Grebe ECO layout from its patched DEF

foreach lef $::env(LOAD_LEFS) {
    read_lef $lef
}
read_def $::env(LOAD_DEF)
write_db $::env(LOAD_ODB)
