021 Sorter and energy sum fenced into the band: tries, not adopted
===================================================================

In the build of 671b307 the placer spread the middle of the band into the
channel between ``u_ru1`` and ``u_ru2``. Of the sorter's 16,682 cells 2,310
stood there, and 889 of the energy sum's 1,099, with the energy sum 60 to
120 um below the band. Global routing ended with 242 gcell edges over their
capacity, and its tightest gcell lay in that channel::

    [INFO GRT-9011] Tightest area (251.9, 150.5) (254.2, 152.8) um: 118% of what
    detailed routing can fill; 3.0% of the die is above 100%.

The channel itself was never short of room. The band is. The partitions'
north pins, the hold data bound for the egress and the energy sum's inputs
all pull towards the band's middle, which filled to the placement density
there, and the only free rows next to it were those of the middle channel.

The tries put the energy sum and the sorter in an exclusive region
(``energy_sorter``, found by instance name in the floorplan script) over the
band's full height, ending at ``u_ru2``'s first north pin (x = 281.394 um).
Its width is the two units' 3,064.7 um2 of cells at the stated utilization
over the band's 53.46 um (72% gives 79.6 um, x = 201.744 to 281.394 um). A
soft blockage kept logic out of the middle channel, and ``PLACE_DENSITY``
rose from 0.60 to 0.70 so that the rest of the band could hold what the
channel held before. The patch of try E stands in runs/floorplan/ beside this
record as ``021-fence-E.diff``; it was not committed to the flow.

Each try was placed, clock-treed and routed globally from the same netlist
with ``THREADS=6``. Setup is the flow's own figure at func SS, hold the
worst of both corners. Cells in the channel are those of the placed DEF.

=======  =============================================  =======  ================  =========  ==============  ========  ===========
try      fence, density                                 channel  placement         tree       global route    overflow  tightest
=======  =============================================  =======  ================  =========  ==============  ========  ===========
671b307  none, 0.60                                     open     -34.1 (-608.2)    -58.3      -18.9, +8.7     242       118%, ch. 2
A        x 201.2 to 300, 58%, 0.60                      closed   -530.1 (-50,337)  not run    not run
B        x 218.1 to 300, 70%, 0.65                      closed   -3.8 (-3.8)       -50.8      stopped         7,538     162%
C        x 199.9 to 300 above the macros' row, 0.65     closed   -57.1 (-235.4)    -146.4     -135.0, -7.1    1,266     133%
D        x 201.7 to 281.4, 72%, 0.65                    closed   -184.4 (-184.4)   -164.7     -50.3, -3.6     377       118%
E        x 201.7 to 281.4, 72%, 0.70                    closed   -60.9 (-598.0)    -295.0     -165.3, -3.0    241       117%
F        E with the thresholds fenced in, 78%           closed   -1,013.4          stopped
G        x 209.7 to 281.4, 80%, 0.70                    closed   -55.0 (-55.0)     -145.8     -38.8, -9.4     381       120%
H        E with the channel open                        open     -30.5 (-53.9)     -82.2      stopped         8,320     160%, ch. 2
I        E with the strips closed to logic too          closed   +19.3 (0.0)       +3.0       -76.9, -14.9    1,824     134%
J        E with the west strip closed to logic          closed   -123.4 (-1,741)   stopped
=======  =============================================  =======  ================  =========  ==============  ========  ===========

Every fence left no cell of either unit in the middle channel. A fence up to
the egress group (B) took the band in front of ``u_ru2``'s spine and
configuration pins, whose stages went into the egress group's pin channels,
and global routing stopped over the group's macros (GRT-1285, 2,954 nets
across 2,660 tracks). Leaving the strip along the partitions' north edge out
of the fence (C) let the sequencer take it. Ending the fence at ``u_ru2``'s
first north pin cured the overflow over the egress group. With the channel
open again (H) the sequencer and the registers moved into it, 541 um2 of
logic, and global routing stopped at its mouth (160% at x = 243 um). The
channel stays closed.

E routes as well as 671b307 (241 edges, tightest
117% at (369.4, 194.9) um, under the egress group, 2.5% of the die above
100%), but four endpoints miss at global route. The worst runs from
``u_regs.request_wdata[0]`` to the enable of
``u_regs.g_bank[1].g_threshold[48].u_gate.u_icg_copy1`` (-159.1 ps after
repair). At 0.70 the band is still about 100 um2 short: 263 threshold
registers of ``u_regs`` stand in the strip west of ``u_ru0``, and their
cloned clock gates with them. Fencing the thresholds with the energy sum (F)
put them at the fence's east end and the read port's register
(``threshold_pick``) 100 um away. A denser fence (G) kept more of the
registers in the band and met the tree's repair better, but overflowed 381
edges. Closing the strips beside the partitions to logic as well (I) kept
every threshold register in the band, and setup met after placement
(+19.3 ps) and after the tree (+3.0 ps). The logic pushed out of the strips
went under the egress group, though, and global routing overflowed 1,824
edges there (134% at (338.6, 194.9) um). The ingress logic left the south
strip with it, and the worst path at global route ran from
``ru1_axis_tvalid`` into ``u_ru1``. Closing the west strip alone (J) sent
296 register cells into the south strip instead, and setup after placement
fell to -123.4 ps.

Five more tries started from E, with the new partition's views not yet in
them (the partition of 671b307), each placed, clock-treed and routed
globally with ``THREADS=6``:

===  ======================================================  ============  ========  ============  ========  ====================
try  change from E                                           placement     tree      global route  overflow  tightest
===  ======================================================  ============  ========  ============  ========  ====================
K    thresholds fenced at 72% in the band west of the fence  not recorded  -1,179.8  not run
L    as K, the sorter fence at 80%                           not recorded  -295.0    not run
M    the fence takes the middle channel above y = 140 um     +0.05         -57.2     -52.1, -52.5  518       121%, (285.0, 194.9)
N    the fence takes the middle channel above y = 100 um     +11.8         stopped   not run
P    thresholds fenced into the middle channel at 80%        stopped
===  ======================================================  ============  ========  ============  ========  ====================

A fence of their own moved the threshold words 40 to 80 um from the
registers that write and read them (``request_address``, ``port_bank``,
``threshold_pick``), and the read of a threshold into the energy sum then
needed 1.9 ns (K). Giving the fence the middle channel's north end (M) met
setup after placement, but global routing overflowed 518 edges in front of
``u_ru2``'s north pins. In N the clock tree's repair stopped with an error
after 616 s. The threshold words do not fit the channel at 80%: the region was 124% full at global placement, which stopped (P).

Decision
--------

Release 1.1 keeps the floorplan of 1.0, in which the placer spreads the
middle of the band into the middle channel. The fence does what the finding
asks of the channel, but in every try the band then lacks about 100 to
550 um2 for the registers, the sequencer or the partitions' configuration
stages, and the cost at global route (-38.8 to -165.3 ps of setup, or 377 to
8,320 overflowing edges) is larger than the detailed route and the ECO stage
recovered in 1.0 (-18.9 ps at global route to +2.5 ps in sign-off). The
finding stays open.

Open
----

- No try met both conditions for detailed routing (overflow no worse than
  242 edges, setup nearly met at global route), so none was routed.
- The threshold registers need about 100 um2 more of the band, or a place of
  their own beside the fence. I shows the timing that follows once they
  have it; its overflow under the egress group is not understood yet.
- The placed layouts of C, D and G put ``ru_rst_n[0]`` in the middle channel
  or the south strip, 150 um from ``u_ru0``'s reset pin (-184.4 ps in D).
  The scan stitch after the first placement may hold it there. It was not
  traced.
