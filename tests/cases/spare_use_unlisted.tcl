# The changed cases' flop alone, without the or2 that drives it
set spare_use {
  {spare_c00_flop0 "DRAIN_DELAY.PAIR_LAST register"}
}
