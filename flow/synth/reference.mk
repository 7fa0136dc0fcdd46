# mps_top synthesis of rtl/, the reference netlist of revision 1

include $(dir $(lastword $(MAKEFILE_LIST)))top.mk

export WORK_HOME = $(PROJECT)/build/reference/synth
