Tile size against block length
===============================

The tile was synthesized at each block length the architecture allows, to
choose the one nearest the target of 25,000 cells. Each build uses the flow's
synthesis (SS, LVT, registers kept, same polarity, high effort), run as
``make tile-synth-trial BLOCK_LEN=L`` on the tile RTL of commit dc5a0f3, which
writes the length into a copy of the package. The cell count includes all
mapped cells before the scan swap, taps and layout repair.

=========  ======  =========  ==========  =======================
BLOCK_LEN  Cells   Registers  Area (um2)  Slack by the estimate
=========  ======  =========  ==========  =======================
96         19,151  4,662      3,007.5     4 ps
112        19,923  4,870      3,134.6     3 ps
128        18,817  5,078      3,102.3     0 ps
144        20,786  5,286      3,347.3     2 ps
160        21,384  5,494      3,462.9     2 ps
176        21,942  5,702      3,583.6     2 ps
192        22,228  5,912      3,659.5     2 ps
=========  ======  =========  ==========  =======================

Registers grow by 208 for every 16 samples of block length, which is the
sample store (16 x 7 bits) and the LLR store (16 x 6 bits). The logic count
moves by a few percent from one build to the next (L = 128 comes out below
L = 96 and 112), since synthesis trades spare time for area differently in
each build. All lengths stay under 25,000 synthesized cells, and 192 is the
nearest (22,228).

The count after layout is higher. At L = 128 the placed and routed tile has
22,048 cells, 17% above synthesis, from port buffers, design repair, the clock
tree and hold buffers. By that ratio L = 160 would come out near 25,000 placed
cells and L = 192 near 26,000. These are estimates from the one routed length.
