Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second reading of the plan and the
requirements added cases S1 to S6. Each row gives the failing case, its
severity, the fix that the specification now carries, and the test or run
that covers it. High means that a requirement fails or the block does not
work, medium that a requirement is at risk or a large rework would follow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One live register set serves three symbols in flight, so a UE-count
       or comb write in mid-symbol changes a symbol part way through, and a
       base-sequence swap lands at an unknown boundary.
     - high
     - Two banks, each with its own base-sequence set. Every slice is tagged
       with its bank at the header and every unit uses that bank. Writes to a
       bank in use are answered with ERROR.
     - top bench ``+test=config``
   * - R2
     - The start window admits a second complete symbol, so a narrow symbol
       behind a wide one waits a whole symbol and its decision window grows
       to about 7,530 cycles.
     - medium
     - The window opens only when no complete symbol waits, and a tlast is
       accepted only for the symbol that starts next.
     - top bench ``+test=small`` (narrow behind wide, every window checked)
   * - R3
     - The sizing rule could pick 9 or 10 lanes, giving 80 UEs against
       64-entry tables.
     - medium
     - ``U`` is at most ``min(8 x LANES, 64)`` and LANES is chosen from 3 to 8;
       the RTL still elaborates from 3 to 10.
     - both benches at LANES 3 and 10 in a copy of the tree with regenerated
       vectors (not among the committed runs); the sizing record in
       doc/floorplan.rst
   * - R4
     - Summed energies need 34 bits against a 32-bit key.
     - low
     - Each RU's energy is shifted right by two before the sum; ties rank the
       lower UE first.
     - model tests; top bench ``+test=modes``; partition bench
       ``+test=saturate``
   * - R5
     - The egress buffer's single-port banks get a write and a read in one
       cycle.
     - low
     - Even and odd words in separate banks; on a clash the write waits one
       cycle.
     - assertion in ``srsf_egress``; top bench ``+test=backpressure``
   * - R6
     - A lost section pairs wrong symbols or deadlocks the pools; after a core
       reset the next beat is taken as a header; a short section correlates
       stale REs.
     - high
     - Slices paired by symbol number; a missing RU is taken as zeros; beats
       up to the first tlast are discarded after reset; short sections are
       padded with zeros and long ones cut, both counted.
     - top bench ``+test=sections``, ``+test=core_reset``; partition bench
       ``+test=sections``, ``+test=reset``
   * - R7
     - A fabric reset during a write clears the held registers while the core
       samples them; a core reset leaves the request raised; an access in the
       first cycle after the fabric reset is lost; no minimum reset length.
     - high
     - Toggle request and acknowledge, held registers without reset, ERROR
       while the core is in reset, the fabric reset used directly, minimum
       lengths of 16 cycles of each clock.
     - top bench ``+test=fabric_reset``, ``+test=crossing``,
       ``+test=powerup``
   * - R8
     - A core reset in mid-packet drops pass-through beats.
     - medium
     - The pass-through stages have no reset (listed exception).
     - top bench, every run (each output beat checked two cycles after its
       input), and ``+test=core_reset``
   * - R9
     - Very short symbols end passes faster than energy out and the sorter
       take them.
     - medium
     - A pass lasts at least ``LANES + 8`` cycles, and the first insertion of
       a symbol waits for the previous selection.
     - top bench ``+test=small``; partition bench ``+test=small``
   * - R10
     - The kit's macro model ORs each write into the old word and reads X
       while idle.
     - high
     - The project's own model (sim/fakeram_256x64.v) with plain overwrite,
       named in each level's macro entry; wrappers take read data only after
       a read.
     - every bench run; the sign-off macro check of pins against the LEF
   * - R11
     - Gated registers never see the synchronous reset while their enable is
       low.
     - high
     - The clock-gate wrapper ORs its enable with the domain's reset.
     - four-state reset simulation with every gate closed
   * - R12
     - The rebank record used the asynchronous-SRAM formula with the launch
       inside the access.
     - low
     - The launch has its own cycle; the wait counts from the macro's edge;
       the equality of shapes is marked an estimate.
     - doc/rebank.rst; read-path assertion; the partition bench's fixed
       energy latency in every run
   * - R13
     - Testing the partition only in place puts four partition netlists into
       each gate-level run.
     - medium
     - The partition has its own bench.
     - sign-off of ``srsf_ru`` with its own bench
   * - R14
     - With ``scan_en`` held at 0 in the flow, shift hold is never repaired
       and registers behind clock gates go untimed.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``scan_mode`` free; sign-off's
       modes set them by case analysis.
     - sign-off slack in mode ``shift`` at FF, both levels
   * - R15
     - The partition's IR run fed along all its straps misses the drop
       between the top's via stacks; macro power counted twice.
     - medium
     - The partition is fed only where the top's via stacks land; the limits
       add 1.1 mW to each macro's own 3.9 mW.
     - sign-off ``ir`` at both levels
   * - S1
     - The lane rotated by ``exp(+j 2 pi n_cs n / n_cs_max)``, doubling the
       cyclic shift instead of removing it, so only shifts 0 and
       ``n_cs_max / 2`` were found. The model shared the error.
     - high
     - The lane rotates by ``exp(-j 2 pi n_cs n / n_cs_max)``. The model is
       tested on input generated from the 3GPP definition.
     - model tests; partition bench ``+test=shifts``
   * - S2
     - A section that arrives after its symbol timed out never qualifies for
       tlast, so its RU port blocks for good.
     - high
     - Sections at or before the last started symbol, or before the next
       symbol once it is known, are accepted through tlast, discarded and
       counted as late; a partial slice of a symbol that started without its
       RU is freed.
     - top bench ``+test=sections`` (timeout, then the late section);
       partition bench ``+test=late`` and ``+test=window`` (a header alone
       accepted as the start without its RU arrives)
   * - S3
     - At power-up the toggles start at random and a random access is
       executed; after a core reset alone the fabric waits for ever.
     - high
     - The fabric clears its request in reset; the core copies request to
       acknowledge without executing during either reset; requests are issued
       when the toggles match.
     - top bench ``+test=powerup``, ``+test=crossing``
   * - S4
     - Writing the next configuration into the bank that older symbols still
       use changes their settings.
     - high
     - A bank stays in use, and a commit stays pending, until its last tagged
       slice is freed; writes to it are answered with ERROR.
     - top bench ``+test=config``
   * - S5
     - A commit between the RUs' headers of one symbol gives that symbol two
       configurations.
     - high
     - The top holds headers back while it checks and sets the boundary, and
       refuses a commit for a symbol that any partition has reached.
     - top bench ``+test=race``
   * - S6
     - A core reset during egress joins two sections at the DU.
     - medium
     - After every core reset the egress sends an abort beat that closes any
       open section.
     - top bench ``+test=core_reset``

Not taken: one reading took the ``cells`` setting of the partition as the
sign-off bar. It is the planned size, and the size check allows 1.5 times it.
