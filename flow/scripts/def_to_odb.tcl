# A DEF and its LEFs written as a database, for the check cases
foreach lef $::env(DEF_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_INPUT)
write_db $::env(DEF_OUTPUT)
