# south-pin revision of the 100 MHz grade: the package's output formatter takes depth later and
# the sensor's taps arrive later, and every other constraint is the grade's base
set tap_input_delay 5.1
set depth_output_delay 6.2
source [file join [file dirname [file normalize [info script]]] paua_tdn_100.sdc]
