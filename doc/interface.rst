Interface
=========

This chapter gives everything that can be seen at the ports and registers of
``srsf_top`` and of the partition ``srsf_ru``. The function behind it is in the
specification. Numbers are decimal unless written with ``0x``. Symbol numbers
are 8 bits and are compared serially: symbol ``a`` is at or after ``b`` when
``(a - b) mod 256`` is below 128.

Top-level ports
---------------

All ports but the clocks, ``core_rst_n`` and the scan ports are synchronous to
the clock given in the table.

===================  ===  =====  ======  =============================================
port                 dir  width  clock   use
===================  ===  =====  ======  =============================================
``core_clk``         in   1              core clock, 1.40 GHz
``fabric_clk``       in   1              AHB clock, 700 MHz, asynchronous to core
``core_rst_n``       in   1              core reset, active low, asynchronous
``fabric_rst_n``     in   1      fabric  AHB reset, active low, released on fabric_clk
``ruN_axis_tdata``   in   128    core    RU ingress data, four REs (N is 0 to 3)
``ruN_axis_tvalid``  in   1      core
``ruN_axis_tready``  out  1      core
``ruN_axis_tlast``   in   1      core    last beat of a section
``du_axis_tdata``    out  128    core    DU egress data
``du_axis_tvalid``   out  1      core
``du_axis_tready``   in   1      core
``du_axis_tlast``    out  1      core    last beat of a section
``du_axis_tuser``    out  1      core    1 on a header beat
``ahb_hsel``         in   1      fabric
``ahb_haddr``        in   16     fabric  byte address inside the block
``ahb_htrans``       in   2      fabric
``ahb_hwrite``       in   1      fabric
``ahb_hsize``        in   3      fabric  only 2 (word) is accepted
``ahb_hwdata``       in   32     fabric
``ahb_hready``       in   1      fabric  HREADY of the bus
``ahb_hrdata``       out  32     fabric
``ahb_hreadyout``    out  1      fabric
``ahb_hresp``        out  1      fabric  1 for ERROR
``upb_in_data``      in   256    core    neighbour's U-plane bus
``upb_in_valid``     in   1      core
``upb_in_last``      in   1      core
``upb_out_data``     out  256    core    the same bus, exactly 2 cycles later
``upb_out_valid``    out  1      core
``upb_out_last``     out  1      core
``scan_en``          in   1              scan shift enable, 0 in function
``scan_mode``        in   1              test mode, 0 in function
``scan_in``          in   48             chain inputs
``scan_out``         out  48             chain outputs
===================  ===  =====  ======  =============================================

``scan_in[8*r+7:8*r]`` and ``scan_out[8*r+7:8*r]`` are the eight chains of
partition ``u_ru<r>``, and bits 32 to 47 are the top's own sixteen chains.
Chain 47 holds the ``fabric_clk`` registers and the others the top's
``core_clk`` registers.

RU ingress format
-----------------

Each RU sends one section per SRS symbol. The first beat of a section is its
header and the following beats carry REs, four a beat, RE 0 of the beat in
bits 31:0. An RE holds I in bits 15:0 and Q in bits 31:16, both two's
complement. ``tlast`` marks the last RE beat. There is no ``tkeep``, so every
beat carries four REs.

===========  ======================================================
header bits  field
===========  ======================================================
7:0          symbol number
39:8         timing tag, repeated in every egress header of the symbol
127:40       ignored
===========  ======================================================

The REs of a section are numbered ``i = 0, 1, ...`` in arrival order. The
partition keeps RE ``i`` when ``i mod comb`` equals the configured offset
(offset taken modulo comb) and numbers the kept REs ``n = 0, 1, ...``. A
section of one header beat and no RE beat is not valid and is treated as a
short section with no RE. Its header beat carries ``tlast``. The
specification (Slices and symbols) gives when that beat is accepted and when
the section ends.

DU egress format
----------------

Every section sent to the DU is a header beat (``tuser`` 1) followed by
``N / 4`` RE beats, the last with ``tlast``. RE beats use the ingress layout.

===========  ============================================================
header bits  field
===========  ============================================================
7:0          symbol number
11:8         kind: 0 combined, 1 to 4 the unmerged section of RU 0 to 3,
             15 abort
15:12        missing mask: bit ``r`` set when RU ``r`` took part as zeros
25:16        RE count ``N``
26           comb (0 for comb 2, 1 for comb 4)
28:27        offset, as configured (not reduced modulo comb)
29           configuration bank of the symbol
31:30        0
63:32        timing tag of the lowest-numbered RU that delivered the symbol
127:64       detected-UE mask, bit ``u`` for UE ``u``
===========  ============================================================

After every core reset the first beat on the port is an abort beat: a header
with kind 15, all other fields 0, ``tuser`` 1 and ``tlast`` 1. A DU discards
it together with any section that was open when it arrived. A section is
otherwise never cut.

U-plane pass-through
--------------------

``upb_out_*`` equals ``upb_in_*`` delayed by exactly two ``core_clk`` cycles,
in every cycle, whatever the state of the core reset. The bus has no ready
signal. The two register stages have no reset, so their contents are unknown
for the first two cycles after power-up.

AHB-Lite slave
--------------

The slave accepts 32-bit accesses (``ahb_hsize`` 2) aligned to a word. Every
other size, an unaligned address and an unmapped address are answered with
ERROR. ``ID`` and ``FSTATUS`` are answered in the fabric domain with no wait
state. Every other address is a core resource: the access crosses to the core
domain, and ``ahb_hreadyout`` is low until the answer returns. At the
function periods, for an access alone on the bus, that is 7 to 9 fabric
cycles; 11 for an accepted COMMIT and for a write that holds new headers back
(section Where requests meet), and 13 for such a write of BSEQ, which waits
until the table write is done. An ERROR is the two-cycle AMBA response. While
the fabric side sees the core in reset, every access to a core resource is
answered with ERROR and nothing is written. A write to a read-only register
is ignored with OKAY.

Register map
------------

================  ===============  ======  ==============  ====================================================
address           name             access  reset           fields
================  ===============  ======  ==============  ====================================================
0x0000            ID               RO      0x53525346      fabric domain
0x0004            FSTATUS          RO      1               bit 0: core in reset, as seen by the fabric side
0x0008            STATUS           RO      0               bit 0 boundary valid; 1 commit pending;
                                                           2 bank 0 in use; 3 bank 1 in use; 4 sequence valid;
                                                           5 correlator busy (a symbol's passes are running);
                                                           15:8 next symbol; 23:16 last started symbol
0x000C            COMMIT           RW      0               write: 7:0 symbol ``C``, 8 bank ``B``;
                                                           read: 7:0 boundary symbol, 8 boundary bank,
                                                           16 boundary valid
0x0010            LANES            RO      LANES           lanes per partition
0x0014            SYMBOLS          RO      0               15:0 symbols started, saturating
0x0018            SKIPPED          RO      0               15:0 skips, one for each skip however many symbols it passes, saturating
0x0020 + 16r      SHORT[r]         RO      0               15:0 short sections of RU ``r``, saturating
0x0024 + 16r      LONG[r]          RO      0               15:0 long sections
0x0028 + 16r      LATE[r]          RO      0               15:0 sections discarded as late
0x002C + 16r      MISSING[r]       RO      0               15:0 symbols started without RU ``r``
0x0100 + 4k       RANK[k]          RO      0               rank ``k`` of the last selected symbol: 5:0 UE,
                                                           9:8 serving RU, 16 detected, 31:24 symbol;
                                                           0 for ``k`` at or above its UE count
0x1000 + 0x1000b  MODE[b]          RW      0               1:0 egress mode: 0 merged, 1 selective,
                                                           2 unmerged, 3 acts as merged
0x1004 + 0x1000b  COMB[b]          RW      0               0: comb (0 for 2, 1 for 4); 5:4 offset
0x1008 + 0x1000b  RE_COUNT[b]      RW      816             9:0 ``N``, a multiple of 4 from 4 to 816
0x100C + 0x1000b  UE_COUNT[b]      RW      min(8L, 64)     6:0 ``U``, from 1 to min(8 x LANES, 64)
0x1010 + 0x1000b  WINDOW[b]        RW      12              9:0 ``W``, from 1 to 816
0x1014 + 0x1000b  ENERGY_SHIFT[b]  RW      8               3:0 ``S``
0x1018 + 0x1000b  TIMEOUT[b]       RW      4096            15:0 cycles; 0 waits for ever
0x1100 + 0x1000b  NCS[b][u]        RW      0               3:0 cyclic shift of UE ``u`` (+4u)
  + 4u
0x1200 + 0x1000b  THRESHOLD[b][u]  RW      0xFFFFFFFF      31:0 detection threshold of UE ``u`` (+4u)
  + 4u
0x4000 + 0x1000b  BSEQ[b][i]       RW      not reset       base-sequence entry ``i`` of set ``b``
  + 4i                                                     (0 to 1023): 15:0 I, 31:16 Q
================  ===============  ======  ==============  ====================================================

``b`` is 0 or 1. The counters are cleared by a core reset only. SHORT, LONG
and LATE count within eight cycles of the section's tlast (of the section's
end for a header beat with tlast), SYMBOLS and MISSING at the symbol's start,
and SKIPPED at the skip. A write of a
value outside a field's range (RE_COUNT, UE_COUNT, WINDOW) is answered with
ERROR and changes nothing. Bits that the table does not name read 0 and are
ignored on write.

Configuration banks and commit
------------------------------

Bank ``b`` holds MODE to THRESHOLD and base-sequence set ``b``. Every symbol is
tagged at its header with one bank, and every unit uses that bank's settings
for it, from decimation to egress. After a core reset the boundary is not
valid and every header takes bank 0. A commit writes the boundary
(``C``, ``B``). From then on a header with symbol ``h`` takes bank ``B`` when
``h`` is at or after ``C`` and the other bank otherwise.

A bank is in use while any slice tagged with it is not free, while it is the
bank that new headers take (bank 0 before any commit, bank ``B`` after one,
once a header has been accepted since reset), and while it is the boundary
bank of a pending commit. While a commit is pending both banks are in use,
because headers before ``C`` still take the other bank. A commit is
pending from the write until the symbol ``C`` or a later one has started.

Where requests meet
-------------------

================================================  ============================================================
case                                              outcome
================================================  ============================================================
write or read of a bank in use (MODE to           ERROR; nothing changes. Reads of MODE to THRESHOLD are
THRESHOLD, BSEQ)                                  always allowed; a BSEQ read of a set in use is ERROR,
                                                  because the table's macros are single-port
write of the bank that new headers take, before   OKAY, or ERROR with nothing changed if a header was
any header has been accepted                      accepted first. As for COMMIT, the top holds new headers
                                                  back while it checks this and until the new value has
                                                  reached the partitions (a BSEQ write until it is done),
                                                  so every RU's header of a symbol sees the same settings
COMMIT while a commit is pending                  ERROR
COMMIT naming a bank in use                       ERROR
COMMIT when a partition has already accepted a    ERROR. The top holds new headers back for the few cycles
header for ``C`` or a later symbol                in which it checks this and sets the boundary, so no
                                                  symbol is split between two banks
base-sequence write during correlation            allowed only into the set not in use; the sequencer
                                                  reads only the set of the running symbol's bank
fill, correlation and egress on one partition's   never meet: each slice has its own two macros, and a
slice pool                                        slice is in exactly one state
egress buffer write and read on one bank          the write waits one cycle; the read goes first
two RUs' headers in one cycle                     both are accepted; the order between RUs is free
core reset during an AHB access                   the access ends with ERROR once the fabric sees the
                                                  reset; a write may or may not have taken effect if the
                                                  reset came after the core executed it
fabric reset during an AHB access                 the access is abandoned. A write that the core has
                                                  already taken completes; one that it has not is never
                                                  executed. No access is repeated or corrupted
core reset during egress                          the section being sent is cut; the abort beat follows
                                                  the reset
core reset during pass-through traffic            no effect on ``upb_out_*``
================================================  ============================================================

Partition ports
---------------

``srsf_ru`` is hardened once and placed four times. The RU ingress port is on
its south edge and every other signal port on its north edge. All signals are
synchronous to ``core_clk``. ``L`` is ``LANES``.

===========================  ===  =======  ===============================================================
port                         dir  width    use
===========================  ===  =======  ===============================================================
``core_clk``                 in   1        clock
``rst_n``                    in   1        synchronous reset from the top's reset tree, active low
``scan_en``                  in   1
``scan_mode``                in   1
``scan_in``                  in   8
``scan_out``                 out  8
``ru_axis_tdata``            in   128      RU ingress, as at the top
``ru_axis_tvalid``           in   1
``ru_axis_tready``           out  1
``ru_axis_tlast``            in   1
``cfg_comb``                 in   2        bit ``b``: comb of bank ``b``
``cfg_offset``               in   4        bits ``2b+1:2b``: offset of bank ``b``
``cfg_re_count``             in   20       bits ``10b+9:10b``: ``N`` of bank ``b``
``cfg_bound_valid``          in   1        boundary valid
``cfg_bound_sym``            in   8        boundary symbol ``C``
``cfg_bound_bank``           in   1        boundary bank ``B``
``cfg_hold``                 in   1        accept no header beat while 1
``sym_next_valid``           in   1        the symbol that starts next is known
``sym_next``                 in   8        the symbol that starts next
``sym_window``               in   1        the start window is open
``sym_started_valid``        in   1        a symbol has started since reset
``sym_started``              in   8        the last started symbol
``sym_start``                in   1        pulse: symbol ``sym_start_sym`` starts
``sym_start_sym``            in   8
``sym_start_present``        in   1        this RU takes part (else it correlates zeros)
``sym_release``              in   1        pulse: free the held slice of ``sym_release_sym``
``sym_release_sym``          in   8
``sym_ready``                out  1        a complete slice of ``sym_next`` is ready
``sym_ready_bank``           out  1        its bank
``sym_ready_tag``            out  32       its timing tag
``sym_ready_short``          out  1        it was short (status only)
``sym_fill_valid``           out  1        a header has been accepted for the slice in fill
``sym_fill_sym``             out  8        its symbol
``sym_hdr_valid``            out  1        a header has been accepted since reset
``sym_hdr_latest``           out  8        symbol of the latest accepted header
``sym_bank_busy``            out  2        bit ``b``: a slice tagged ``b`` is not free
``sym_event``                out  4        pulses: 0 short, 1 long, 2 late, 3 spare (0)
``seq_valid``                in   1        an RE of a pass this cycle
``seq_first``                in   1        first RE of a pass
``seq_last``                 in   1        last RE of a pass
``seq_final``                in   1        with ``seq_last``: the last pass of the symbol
``seq_pass``                 in   3        pass number
``seq_index``                in   10       RE index ``n``
``seq_base``                 in   32       base-sequence entry ``x(n)``, I in 15:0
``seq_ncs``                  in   4L       cyclic shift of each lane's UE, lane ``j`` in
                                           bits ``4j+3:4j``; valid with ``seq_first``
``seq_comb``                 in   1        comb of the running symbol, with ``seq_first``
``seq_window``               in   10       ``W``, with ``seq_first``
``seq_shift``                in   4        ``S``, with ``seq_first``
``energy_valid``             out  1        one lane energy this cycle
``energy_ue``                out  6        its UE, ``pass * L + lane``
``energy_value``             out  32
``hold_req_valid``           in   1        read one word of a held slice
``hold_req_sym``             in   8        symbol of the slice
``hold_req_addr``            in   8        word address
``hold_rsp_valid``           out  1        the word, exactly 4 cycles after the request
``hold_rsp_data``            out  128      zeros when no slice of that symbol is held
===========================  ===  =======  ===============================================================

The spine signals (``seq_*``) reach all four partitions in the same cycle, and
the energies of all four reach the top's energy sum in the same cycle.

Partition latencies
-------------------

The top relies on these fixed latencies, counted in ``core_clk`` cycles.

=============================================  =========================================================
event                                          latency
=============================================  =========================================================
``cfg_hold`` rises                             a header beat can still be accepted in the next two
                                               cycles; the top's eight-cycle hold covers them
``sym_window``, ``sym_next``, ``sym_started``  act on a tlast beat two cycles after they change
change
header accepted in cycle ``h``                 shows on ``sym_hdr_*`` and ``sym_fill_*`` at ``h + 2``,
                                               and takes its bank from ``cfg_bound_*`` as in cycle ``h``
tlast accepted                                 ``sym_ready`` rises about three cycles later
``sym_start``                                  no later than the symbol's first ``seq_first`` (the same
                                               cycle is allowed) and after the previous symbol's last RE
``seq_last`` of a pass                         lane ``j``'s energy leaves ``15 + j`` cycles later; only
                                               lanes whose UE is below 64 are sent
``hold_req_valid``                             ``hold_rsp_valid`` exactly four cycles later
=============================================  =========================================================

A start with ``sym_start_present`` 0 frees every slice of that symbol,
complete or not. The rest of a section cut this way is accepted through its
tlast and discarded, and a late event is raised when that tlast is accepted
after the start.
