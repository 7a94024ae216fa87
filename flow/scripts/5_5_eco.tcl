# third repair round, on the wires of the second
# In run final-5 the second round's repair left one endpoint 0.027 ns short
# at the slow corner once its 113 nets were routed (the history's operand
# select), so a round on those wires follows.
set input 5_4_eco
set output 5_5_eco
set tag eco3
source flow/scripts/eco_round.tcl
