# ============================================================================
# spares_left_2_1.txt : spares of the top of release 2.1 by master
# ============================================================================
# Taken by the edit of 2.1 (gates, flops and repeaters) and left free, of
# the 14 groups of the top of release 2.0. The router stage's repair of 2.0
# resized the flop of group 2 to SDFHx2, which is listed apart because an
# edit maps its flops onto SDFHx1.

# master               used   left
SDFHx1_ASAP7_75t_R        4      9
SDFHx2_ASAP7_75t_R        0      1
OR2x2_ASAP7_75t_L         9      5
INVx2_ASAP7_75t_L         5      9
AND2x2_ASAP7_75t_L        4     10
AOI22x1_ASAP7_75t_L       3     11
AOI21x1_ASAP7_75t_L       2     12
BUFx2_ASAP7_75t_L         2     12
OAI21x1_ASAP7_75t_L       1     13
NAND2x1_ASAP7_75t_L       1     13
NOR2x1_ASAP7_75t_L        0     14
XOR2x1_ASAP7_75t_L        0     14
