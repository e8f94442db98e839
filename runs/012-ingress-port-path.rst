012 Ingress port path at both levels
====================================

With the timing fixes of the RTL in, the only failing path of the routed
partition ran from ``ru_axis_tlast`` to ``ru_axis_tready`` (-42.7 ps at SS),
and after the clock tree the top's worst path was the same path through each
partition (-72.3 ps). The report shows where the time goes::

    232.0  232.0   clock network delay (propagated)
    315.0  547.0 v input external delay
     ...
    196.6  910.6   clock network delay (propagated)
    -21.0  889.6   clock uncertainty
    -340.0  549.6   output external delay

Both budgets count from one reference register, whose arrival is derated
late for the input and early for the output. On a path that no clock is on,
that costs 35 ps in the partition and 71 ps at the top, where the reference
sits behind 510 ps of tree, and no reconvergence credit is given for the
shared clock path. The same derate makes hold demand more delay than setup
allows, so the top's hold repair put a 58 ps buffer on ``ru2_axis_tready``.

A register slice at each top port was tried first. It keeps the path inside
the chip, but the top bench failed ten of its twelve runs (``RE beat inside
a section waited 42 cycles``): a slice takes the tlast beat before the
partition may, so the wait moves into the next section, and the decision
window would be counted from a beat that the partition has not taken. The
slice was dropped.

The flow's constraints now count the budgets of these two ports from the
mean arrival as a number, which cancels on the path, while the sign-off modes
keep the reference register. The partition's budgets are 315 ps in and
315 ps out, from the top's port buffers as measured on the routed top
(20.6 ps into the pin, 28.7 ps out of it). The beat register's clock gate,
which ``ru_axis_tlast`` reached too late through the handshake (-46.2 ps at
its enable), now opens on the port's ready register alone.

==========================================  ============  ============
routed partition, SS                        before        after
==========================================  ============  ============
flow constraints, worst setup               -42.7 ps      +8.7 ps
flow constraints, worst hold at FF          +9.9 ps       +10.1 ps
sign-off ``func`` SS, worst setup           -42.7 ps      -15.4 ps
==========================================  ============  ============

The sign-off figure is from ``signoff run signoff/srsf_ru.toml`` on the
routed partition, and is listed in signoff/pending as a tool item: four ends
from ``ru_axis_tlast`` miss by 40 ps in all.

Not done: the partition's clock insertion grew from 214 ps to 364 ps at SS
between the first routed runs and this one, with the tree bounded to 25 ps
of skew; copies of the clock gates changed nothing. The cause is not found.
