018 Flow comments, a clean rebuild and the IR row tried again
==============================================================

Three blemishes that 1.0 listed as left in the flow were mended in 671b307,
with no setting changed:

- both levels' settings gave a port-register window of 30 ps in a comment;
  they now give the specification's 35.7 ps, which every check uses;
- the ECO stage's comment said that a long bus repeater gets "the largest
  drive of its kind"; it now names what the script sets (an inverter or
  buffer below x8 becomes ``INVx8`` or ``BUFx12f`` of its flavour);
- a session with two corners wrote its extracted parasitics to
  ``extracted_slow fast.spef``, a name with a space, which nothing reads; it
  now writes ``extracted_slow_fast.spef``.

Since the settings and the corner script are inputs of every stage, both
levels were built again. A clean clone of 671b307 ran ``make signoff`` once,
end to end (THREADS=8, ``SIGNOFF_JOBS=6``), from 22:02 to 23:44, beside a CI
run of the same commit in another clean clone (15 of 15 steps, 22:10 to
23:04).

Result
------

The final DEF and netlist of each level, the partition's LEF and its three
timing views are equal, byte for byte, to those of the build of 8efc604
(runs/016) and of the release build of d442a25 (runs/017). The two GDS files
differ only in the dates that the stream writer puts in its library and
structure headers: with those 260 (partition) and 319 (top) date fields
cleared, their SHA-256 sums are equal. The sign-off output of each level is
that of runs/signoff/srsf_ru-final.txt and srsf_top-final.txt line for line,
apart from the seconds that each check took, so the figures of runs/016 and
runs/signoff.csv stand::

    SIGNOFF PASS srsf_ru-final: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN srsf_top-final (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: verdicts srsf_ru PASS srsf_top OPEN
    signoff: every own check passed; not signed off, with the open items of signoff/pending

Own checks in the same run::

    scan_shift srsf_ru: PASS, 8 chains of 763 to 764 flops (6108 in all), 25 bits shifted through each
    scan_shift srsf_top: PASS, 16 chains of 90 to 994 flops (14992 in all), 32 partition chains port to port
    flat_timing srsf_top-final: PASS, worst setup 5.7 ps (func SS, TNS 0.0 ps, 0 endpoints), hold 9.9 ps (func FF, TNS 0.0 ps, 0 endpoints)
    port_skew srsf_ru-6_final: PASS, 21.3 ps from the mean against 35.7 ps
    port_skew srsf_top-6_final: PASS, 23.2 ps from the mean against 35.7 ps
    equivalence srsf_ru final: PASS in 103 s
    equivalence srsf_top final: PASS in 40 s
    top_ir srsf_top: PASS. own cells VDD 12.74 mV (1.82 %), VSS 13.02 mV (1.86 %) against 14.0 mV (2.0 %)

The reset X-checks passed on the RTL and the final netlists of both levels.

The ``tool:`` row, tried again
------------------------------

The top's ``ir`` row was run again with sign-off 1.6d in this whole run. It
reads what it read before, at the same nodes::

    fail drop/VDD: 3.4557 % (at most 2), 24.2 mV at u_ru3 (441.48, 102.06)
    fail drop/VSS: 3.7839 % (at most 2), 26.5 mV at u_ru2 (315.432, 102.06)

The run's voltage file gives each partition one supply terminal, on M1 at
the partition's centre (``u_ru0,VDD,M1,63.9120,102.0600,0.677559`` and the
same for ``u_ru1`` to ``u_ru3``), and its current file puts the largest
currents of the net, 6 to 8 mA a segment, on the M8 straps at y 103 um
beside those points. The partition draws its power through 1,820 via stacks
on each rail, spread over its area. The row stays, with these figures.

A first attempt at this retry was void. A ``--only power,ir`` run of the top
in the working build counted no partition power (69.9 mW in all, the note
"the power of fakeram_256x64, srsf_ru is only what Liberty and
power.macro_mw state") and passed ``ir`` at 1.43%. The partition's sign-off
report in that build predated a later write of the partition's GDS, so the
command did not take it as the partition's run, and the partitions' 319 mW
were left out. That figure is not a sign-off result and is recorded here
only so that it is not mistaken for one; the whole run above, in which
"each srsf_ru counts with the 79.76 mW of its own run", is the retry.

Global routing of the top
-------------------------

The top's global route ends with its overflow against the adjusted capacity
alone. The first routing, before repair, leaves 476 gcell edges over it;
the reroute after repair ends at 242 tracks on 242 gcell edges, 234 of them
on M6 at one track each, with "0 edges short of tracks". The tightest gcell,
at (251.9, 150.5) um in the channel between ``u_ru1`` and ``u_ru2``, holds
118% of what detailed routing can fill, and 3.0% of the die is above 100%.
Detailed routing is clean. The README gave the first figure, 476, as the
end of global routing; it now gives 242. Nothing was changed for it in this
run.
