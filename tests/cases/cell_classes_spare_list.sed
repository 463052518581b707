# the first spare NAND of the list is given as a NOR, and two lines are added: a spare that no island
# holds, and one cut short
0,/ NAND2x1_ASAP7_75t_R /s// NOR2x1_ASAP7_75t_R /
$a\
spare_99_inv_0 INVx2_ASAP7_75t_R 1.000 1.000 99 spare -\
spare_99_inv_1 INVx2_ASAP7_75t_R 1.000
