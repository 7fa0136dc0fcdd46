# A change table whose only join names a net that the top does not have
set spare_use {
  {spare_c07_nor2 "case: a net that does not exist"}
}
set joins {
  {spare_c07_nor2 A u_regs/no_such_net}
}
set drives {}
set moves {}
