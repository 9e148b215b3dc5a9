# SIMULATION OF THE PROJECT CHECKS
# Poppy runs in four states from X and exits 1 on $fatal, $error or a failed assertion.
# $(call check_sim,TOP,FILES AND PLUSARGS)
check_sim = poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads 4 --top $(1) $(2)
