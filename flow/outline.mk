# written by flow/floorplan.py outline from the synthesized netlist
# logic cells 45519, logic area 723543 um2, macro area 5829737 um2
# core 4294.08 x 2827.44 um, aspect 1.519, channel 1574.0 um
export DIE_AREA = 0.00 0.00 4314.24 2850.12
export CORE_AREA = 10.08 11.34 4304.16 2838.78
