# mps_top synthesis of the design revision 2 copy, as the reference netlist
# for the metal-only change

include $(dir $(lastword $(MAKEFILE_LIST)))top.mk

export WORK_HOME = $(PROJECT)/build/eco/synth

ECO_RTL = $(PROJECT)/build/eco/src/rtl
export VERILOG_FILES = $(ECO_RTL)/mps_pkg.sv \
  $(filter-out %/mps_pkg.sv,$(sort $(wildcard $(ECO_RTL)/*.sv)))
