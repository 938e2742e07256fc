r06-cts: clock trees and hold repair
====================================

The clock tree stage builds the ``clk`` and ``hclk`` trees on the placed
design of ``r04-place``, with trunk nets on M6 and M7 and clock wires
estimated on M6. The register files' clock pins are sinks from the start and
are then lifted one stage, so that they are clocked ahead of the registers
that feed them (design review B3 and B4). Hold is then repaired at the fast
corner in both modes, with the scan enable left free in the functional
constraints so that shift paths are repaired too.

==================================  ==================  ==================
figure                              placed (r04)        trees and hold
==================================  ==================  ==================
setup WNS, func, SS                 +50.7 ps            +46.0 ps
setup WNS, shift, SS                +664.4 ps           +644.1 ps
hold WNS, worst of SS and FF        +6.1 ps (SS only)   +5.2 ps
``clk`` insertion delay             ideal               321 to 332 ps
``clk`` skew at the registers       ideal               10.6 ps
register files ahead of the mean    ideal               29 to 41 ps
hold buffers                        0                   6,581 func, 134 shift
cells                               144,849             151,674
SLVT share                          6.8%                4.9%
utilization                         52.3%               53.7%
==================================  ==================  ==================

Timing here still uses placement parasitics. Routing, extraction and the
sign-off timing run have not been done, so these figures are estimates for
the routed design. Three inputs that no register reads (``csr_htrans[0]``,
``csr_hwdata[31:28]`` and ``dc_resp_tag[6:0]``) show up as unconstrained
endpoints once the budgets take the tree's reference pins. The sign-off
check of constrained endpoints will fail on them until the RTL reads them or
the constraints name them.
