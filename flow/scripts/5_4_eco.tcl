# second repair round, on the wires of the first
set input 5_3_eco
set output 5_4_eco
set tag eco2
source flow/scripts/eco_round.tcl
