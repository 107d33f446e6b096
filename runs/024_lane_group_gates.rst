Release 2.2: lane-group gates and the shared clock buffers
==========================================================

Release 2.1 carried 1,128 hold cells on register copies between stages under
different clock gates, 1,015 of them into the delay line. The RTL now gives
the beat data and keep of the input stage (head and skid), of delay-line stages
1 to 5 and of shift-network stage 6 one gate per 64-bit lane group, 64 gates
in all, with the enables of the stage gates (commits b790438 and ff9a3be).
Each layout below was built by ``make gds THREADS=8`` from the same netlist
flow, and its hold cells were sorted by ``flow/hold_cells.py``.

First layout
------------

With the lane gates alone, the tree builder clustered the gates by place, and
the gates of one lane in consecutive stages shared only two to four of the
five levels of the tree. After global routing the delay line still had 127
cells on copies between gates, and the shift network 642, since stage 5 now
hung on lane branches while stage 6 kept its own gate::

    524  g_lane[*].u_gate_stage5  ->  u_shift/u_gate_stage6
    121  u_gate_stage2  ->  u_gate_stage3
     84  u_gate_stage4  ->  u_gate_stage5

Fix
---

Stage 6's beat took lane gates too (commit ff9a3be). Before the tree is built
the eight gates of each lane, and the gates of the control bits of stages 0 to
6 (``CLOCK_STAGE_GATES``), are put behind one buffer of their own at their
centroid (``flow/pre_cts.tcl``), so that a copy shares the tree down to that
buffer. The replay of the release 2.1 repair had shown that it padded
transfers up to about 6 ps past its margin. The hold repairs after the tree,
after global routing and in the ECO now leave every end point that meets the
margin as it is (commit 6aa53ef). The macro gates were moved up their branches
to planned offsets (``flow/macro_clock.tcl``, see the specification's Clock
gates and hold). At the same stage the macros now sit 14 to 82 ps after the
register mean at SS, against 90 to 100 ps before.

Results
-------

=====================================  ==============  ==============  ==============
Hold cells (final layout)              Release 2.1     First layout    With the fix
=====================================  ==============  ==============  ==============
transfers between gated branches       1,128           902 (a)         112
packet-in inputs                       754             722 (a)         639
logic in the input stage               467             655 (a)         366
macro inputs                           448             208 (a)         259
scan links                             264             157 (a)         32
total                                  3,444           2,936 (a)       1,493
cell area (um2)                        7,203.3         7,191.7 (a)     7,111.4
=====================================  ==============  ==============  ==============

(a) after global routing; that layout was not routed.

The layout with the fix met the 1.2 GHz grade in the sign-off's timing check
(``signoff run signoff/mannar_hrw_1200.toml --only slack``): setup passed in
both modes, and the worst hold was +6.5 ps at FF. The scan links between gate
groups rose from 39 to 103, as planned, and their hold cells from 19 to 16.
What remained between gates lay on the narrow control groups (the walker's
stage 2 to 3 registers, the user bits, the builder's label inputs), under
stage gates whose own subtrees are deep.

The lane-group gates were later taken out again for their clock power (run
025), and the shared buffer of the stage gates, the hold repair and the macro
clocks stayed.

Not checked on these layouts: the drop, DRC and LVS.
