v01-bench: first bench run on the whole RTL
===========================================

The first run of all twelve bench runs on the integrated RTL failed every run.
Eleven stopped at their first completion, which trapped with an access fault
at element 0 where the reference model expected none::

    workload seed 1 cycle 229: completion of #0 vle64 v1 base 0x100000 vl 1
      vstart 0 emul 1 tag 22: trap 0 trim 0 expected, trap 1 trim 0 seen

The csr run showed the cause. A read of a core-domain register returned 0
with no error while the core was in reset, and transfers of unsupported size
or to unmapped addresses were not refused. The CSR slave decoded a transfer
from a continuous assignment of its AHB inputs, which the simulator did not
re-evaluate when the bench changed them, so no transfer was ever taken and
the PMP entries stayed at their reset value. With every entry off, PMP denies
every page.

The slave now samples the AHB inputs only in its clocked process and refuses
a transfer as its address phase is sampled, giving the two-cycle error
response at once. The bench then passed all twelve runs. The same effect
appeared again in the mutant check, which simulates the design as a netlist,
and was cured on the bench side by driving the AHB inputs from module code
(commit f75e894).

=========================  ============  ===========
figure                     before        after
=========================  ============  ===========
runs passing               0 of 12       12 of 12
unit-stride lines / 100    not reached   81
strided elements / 100     not reached   183
indexed elements / 100     not reached   172
=========================  ============  ===========

Later changes to the cache port (loads first, drains held at the macro
outputs) raised unit-stride to 97 lines per 100 cycles at commit 420737e.
