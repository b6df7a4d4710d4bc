set metal_equivalents {AND2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R {A1 A B B}}
