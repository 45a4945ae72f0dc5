# Layout picture of a placed or routed level, for the README
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -resolution $::env(UM_PER_PIXEL) $::env(PNG)
