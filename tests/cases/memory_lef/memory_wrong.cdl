* Memory LEF test netlist with a larger first gate on D<0>

.SUBCKT RM_TEST_INV A Y VDD VSS
MN0 Y A VSS VSS sg13_lv_nmos m=1 w=300.0n l=400.00n ng=1
MP0 Y A VDD VDD sg13_lv_pmos m=1 w=500.0n l=400.00n ng=1
.ENDS

.SUBCKT RM_TEST CLK D<0> Q<0> VDD VSS
R0 D<0> d_int lvsres w=2.6e-07 l=6e-07
XI0 d_int q_int VDD VSS / RM_TEST_INV
MN1 q_int CLK VSS VSS sg13_lv_nmos m=2 w=250.0n
+ l=200.00n ng=1
MN2 Q<0> q_int VSS VSS sg13_lv_nmos m=1 w=1u l=130n ng=1
.ENDS
