# The portrait core tree's top net runs about 450 um each way to its two level-3 buffers.
# Larger loads on it, and a larger driver, as buf_8 leaves cured the level-2 net of the
# landscape tree.
export RESET_TREE_CELLS = sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16
