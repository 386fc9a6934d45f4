# BOLIDE-VCU 1.2 GHz speed grade: the core clock's period in ps in the func and mbist modes, the
# one figure that sets the grade. The constraints, the crossing and raw-reset bounds, the test
# budgets and the testbench's clock (through the grade's design file) follow it.
set vcu_core_period 833
