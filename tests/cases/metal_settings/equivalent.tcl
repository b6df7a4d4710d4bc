set metal_equivalents {AND3x1_ASAP7_75t_R OA331x1_ASAP7_75t_R {A1 A B1 B C C}}
