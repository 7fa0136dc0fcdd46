# mps_top synthesis of the base layers' copy of the RTL, the netlist that
# the top's layout is made from

include $(dir $(lastword $(MAKEFILE_LIST)))top.mk

BASE_RTL = $(PROJECT)/build/top/base/rtl
export VERILOG_FILES = $(BASE_RTL)/mps_pkg.sv \
  $(filter-out %/mps_pkg.sv,$(sort $(wildcard $(BASE_RTL)/*.sv)))
