# DIRECTED ECO BENCH
# The simulator compiles and runs at once, in four states, and exits 1 on
# $error. Sources and plusargs follow the command.
ECO_SIM := poppy sim --top rdv_ingress_counters_tb --seed 1 --threads 1 --build-threads 2
