# The changed cases' spares and one that no cluster holds
set spare_use {
  {spare_c00_flop0 "DRAIN_DELAY.PAIR_LAST register"}
  {spare_c00_or2 "PAIR_LAST tlast select"}
  {spare_c07_or2 "PAIR_LAST tlast select"}
}
