r27-baseline: where release 1.1 spends power and area
=====================================================

Release 1.2 recovers power and area from the layout of 1.1, so the first
step was a table of 1.1 by class. ``make baseline`` writes it for any final
netlist from the netlist, the cells' LEF sizes, the sign-off power check's
figures and instance table, and one timing session a corner on the
extracted parasitics. It fails on an input that it cannot read whole, on a
cell area that differs from the signed-off one by more than 0.1 um2, and on
power figures that do not add up to the report's. ``make test-baseline``
sees it fail on a power report without its leakage figure, on a netlist
with a cell that no LEF holds, on an inserted cell whose name no rule
knows, and on 1.1's 8,767 hold buffers against a limit of 3,000.

The run used the 1.1 final database of the session's rebuild (byte for
byte that of ``r24-eco-signoff``) and the sign-off command's power check
on it alone (``signoff run signoff/vmu_eco.toml --only power``, 866 s,
137.41 mW as in ``r24-eco-signoff``), at commit 21ee0d4 with the script
added.

Cells and power by class
------------------------

==================  =======  ==========  ==========
class               cells    area (um2)  power (mW)
==================  =======  ==========  ==========
logic               78,115   7,863.7     1.513
setup repair logic  3,260    330.8       0.064
ECO logic           26       1.9         0.000
registers           22,328   8,156.4     18.230
clock gates         37       24.2        0.024
clock tree          746      162.0       7.705
port buffers        2,729    215.5       1.003
repair buffers      17,297   1,297.7     1.368
hold buffers        8,767    728.6       1.507
cell total          133,305  18,780.8    31.414
register files      19       macros      105.998
==================  =======  ==========  ==========

The register files' 106.0 mW holds the 21.6 mW that the limits state for
them and 84.4 mW from their Liberty view, most of it the internal energy of
``rclk`` and ``wclk`` on every edge. Leakage is 2.61 mW, of which the
register files take 2.45 mW. The cells leak 0.163 mW at TT: LVT 74.6 uW
(26.4% of cells), RVT 8.8 uW (68.9%) and SLVT 79.5 uW (4.7%).

Hold buffers by endpoint
------------------------

============  ======  =======  ==========  =========================
endpoint      chains  buffers  area (um2)  chains of depth 1/2/3/4/5+
============  ======  =======  ==========  =========================
scan input    3,015   3,916    314.4       2,257/619/135/4/0
functional D  1,134   3,393    291.8       134/147/582/136/135
macro input   33      33       2.4         33/0/0/0/0
other         691     1,425    120.0       170/323/184/13/1
============  ======  =======  ==========  =========================

Register clock arrival
----------------------

======  =====  ==============  =================  =========
corner  clock  sinks           min/mean/max (ps)  skew (ps)
======  =====  ==============  =================  =========
slow    clk    registers       274.8/285.3/308.1  33.3
slow    clk    register files  228.8/244.4/256.9  28.1
fast    clk    registers       161.1/169.6/182.9  21.8
fast    clk    register files  133.9/146.9/156.9  22.9
======  =====  ==============  =================  =========

What it showed
--------------

- The register files and the flip-flops' clock pins take 124 of the
  137.4 mW, and neither changes with the layout alone.
- Scan inputs hold 45% of the hold buffers, a leftover of the chains being
  stitched by location before the clock tree existed.
- Leakage at TT is too small to be worth a threshold swap of logic.
