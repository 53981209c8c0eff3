# spares
export SPARE_MIX = SDFHx1_ASAP7_75t_R:1 NAND2x1_ASAP7_75t_R:2 \
  INVx1_ASAP7_75t_R:1
export SPARE_REACH = 8
export MACRO_HALO = 2
export REVISION_TIES = u_revision_bit_*.u_tie
