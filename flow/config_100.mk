# the 100 MHz grade: the settings of release 1.1 with the 10.0-ns clock and the grade's own
# sources, which the Makefile passes in VERILOG_FILES
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/paua_tdn_100.sdc
export PAUA_TDN_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 10000

# placement: setup repair ahead of legalization
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair_100.tcl

# clock tree: tree roots left away from the functional flops are moved back to them first
export POST_CTS_TCL = $(FLOW_DIR)/post_cts_100.tcl
