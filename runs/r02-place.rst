r02-place: first placement of the whole design
==============================================

The first synthesis (``r01-synth``) gave 123,991 cells against the planned
53,500, and its own estimate missed the 1.25 ns period by 119 ps with ideal
clocks. The floorplan script sized the core from 19,260 um2 of cells after
scan and 4,184 um2 of macros at 48%, which gave 180.47 x 270.81 um. The
macros sit in the two planned rows, and the global route of the placed
design showed no overflow, with M3 at 22.8%, M6 at 22.5% and M4 at 21.9% of
their tracks (design review B1).

Placement with timing repair at the slow aged corner met the period in both
modes with ideal clocks. The worst paths by unit in the functional mode::

    u_agu       42.8  addr_a_q[1] -> addr_a_q[63]
    u_ldb       46.9  send_ptr[3] -> s1_flag[55]
    u_sb        51.4  u_st_align.head_ptr[1] -> committed_ptr[3]
    u_seq_if    58.3  seq_kill_valid -> seq_issue_ready
    u_commit    78.4  u_st_align.head_ptr[1] -> commit_release[9]

The row-send path of the load buffer ran through the byte flags of the chosen
row. The flags are now read one stage later, off the row choice path (commit
420737e), and the kill input no longer reaches the issue handshake through
the completion decision. The next placement (``r04-place``, at 128 tracked
elements) moved the worst path to the PMP compare at +50.7 ps.

========================  ===========  ===========
figure                    r02-place    r04-place
========================  ===========  ===========
setup WNS, func           +42.8 ps     +50.7 ps
setup WNS, shift          +638.8 ps    +664.4 ps
hold WNS                  +5.1 ps      +6.1 ps
utilization after place   52.4%        52.3%
SLVT share of cells       9.4%         6.8%
overflow                  0            0
========================  ===========  ===========

The clock tree, hold repair at the fast corner and routing were not run.
