# Spares that the changed cases take (spare_list_eco.def, cell_usage_top_eco.v)
set spare_use {
  {spare_c00_flop0 "DRAIN_DELAY.PAIR_LAST register"}
  {spare_c00_or2 "PAIR_LAST tlast select"}
}
