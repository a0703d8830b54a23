Interface
=========

This is what the block shows at its ports and registers. The arithmetic and
the pipeline are in :doc:`spec`.

Ports
-----

======================= ===== ===== ======= ================================================
Port                    Dir   Width Clock   Meaning
======================= ===== ===== ======= ================================================
clk                     in    1             core clock, 1.41 GHz
rst_n                   in    1     async   core reset, active low
hclk                    in    1             AHB clock, 400 MHz
hresetn                 in    1     hclk    AHB reset, active low, released in step with hclk
in_valid                in    1     clk     input beat valid
in_data                 in    96    clk     four complex samples
in_tone                 in    12    clk     tone index of the beat
in_sym                  in    1     clk     first beat of a symbol
in_ready                out   1     clk     input beat accepted when high with in_valid
out_valid               out   1     clk     output beat valid
out_data                out   96    clk     four complex samples
out_tone                out   12    clk     tone index of the beat
out_sym                 out   1     clk     first beat of a symbol
out_ready               in    1     clk     output beat taken when high with out_valid
ahb_hsel                in    1     hclk    AHB-Lite slave select
ahb_haddr               in    12    hclk    byte address
ahb_htrans              in    2     hclk    transfer type
ahb_hwrite              in    1     hclk    write
ahb_hsize               in    3     hclk    transfer size
ahb_hwdata              in    32    hclk    write data
ahb_hready              in    1     hclk    bus ready
ahb_hrdata              out   32    hclk    read data
ahb_hreadyout           out   1     hclk    slave ready
ahb_hresp               out   1     hclk    error response
scan_en                 in    1             scan shift enable
test_mode               in    1             test mode
scan_in                 in    16            scan chain inputs (15 on clk, chain 15 on hclk)
scan_out                out   16            scan chain outputs
======================= ===== ===== ======= ================================================

Every output is driven from a register. in_ready and out_valid are also
cleared by the synchronized core reset, which changes only on a clk edge.
In the functional mode scan_en and test_mode are low.

Port timing
~~~~~~~~~~~

The budgets count from the mean clock arrival at the block's registers.

============== =================== ==================
Ports          Input delay         Output delay
============== =================== ==================
in_*           280 ps              280 ps
out_*          320 ps              320 ps
ahb_*          1.25 ns             1.25 ns
hresetn        1.25 ns
============== =================== ==================

Streams
-------

Both streams transfer a beat in a cycle where valid and ready are both high.
A source holds its beat stable while valid is high and ready low, and never
takes valid back before the transfer.

A tone is four beats, tone-major. Beat ``j`` carries lines ``4j`` to
``4j+3``. Sample ``k`` of a beat is line ``4j+k``, with I in bits
``24k+11..24k`` and Q in bits ``24k+23..24k+12``. All four beats of a tone
carry its tone index. The symbol flag is set on beat 0 of a symbol's first
tone only, and is 0 on every other beat.

Input rules:

- The four beats of a tone arrive on consecutive cycles. The block keeps
  in_ready high from a tone's first beat to its last, so a tone's beats are
  never split by the block. A gap from the source is allowed and is handled
  correctly, but the tone and those after it are then later than the bound.
- in_ready falls only between tones, apart from a core reset.
- After a core reset, and before any other beat is kept, the block accepts and
  discards beats until a beat with in_sym set.

Output rules:

- Tones leave in the order they arrived, with their tone index and symbol
  flag. Windowed tones carry the cancelled samples, other tones the input
  samples unchanged.
- At four lanes the beats of a tone leave on consecutive cycles while
  out_ready is high. At three and two lanes there may be cycles without a
  beat inside a tone.
- out_ready may fall at any cycle. No beat is lost or repeated.

Latency is counted from the cycle in which a tone's first beat is accepted to
the cycle in which its first output beat is offered: 25 cycles at four lanes,
28 at three and 30 at two, and at most 32, for tones covered by the bound in
:doc:`spec`. A tone accepted in the cycle after out_ready was low can take
one cycle more. Throughput is one beat a cycle for passed tones and
``ceil(16/LANES)`` cycles a windowed tone.

AHB-Lite
--------

The slave takes 32-bit transfers only. A transfer starts in a cycle with
ahb_hsel, ahb_hready and ahb_htrans NONSEQ or SEQ. Writes take effect at the
end of their data phase. The slave answers with no wait states except for the
count reads below.

An ERROR response has the usual two cycles (ahb_hresp high with ahb_hreadyout
low, then both high), and a write that gets it changes nothing. A transfer
gets ERROR when:

- ahb_hsize is not 2 (word), or ahb_haddr[1:0] is not 0;
- the address is not in the map;
- it writes a read-only register;
- it writes a staged register or COMMIT while a commit is pending;
- it reads a count while the core is in reset, or the core enters reset
  while the read waits.

Register map
~~~~~~~~~~~~

============= ============== ====== ======================= ===================================
Offset        Name           Access Reset                   Contents
============= ============== ====== ======================= ===================================
0x000         ID             RO     0x5246492L              [31:8] 0x524649, [7:4] version 2,
                                                            [3:0] LANES
0x004         STATUS         RO                             [0] commit pending, [1] core in
                                                            reset, [2] sweep running
0x008         COMMIT         WO     0                       [0] commit, [1] clear request,
                                                            [2] count clear
0x00C         STEP           RW     0x4                     [3:0] LMS step exponent s
0x010         INIT_COEF      RW     0x0000_2000             [15:0] I, [31:16] Q of the
                                                            initial coefficient. I[15:4] and
                                                            Q[15:4] must not both be 0. With
                                                            c12 = 0 on every line r is 0, and
                                                            no tone is cancelled or updated.
0x014         INJECT_BANKS   RW     0                       [15:0] one bit a bank
0x018         INJECT_BITS    RW     0                       [5:0] first bit, [6] first enable,
                                                            [13:8] second bit, [14] second
                                                            enable
0x020         ECC_CORR       RO     0                       [15:0] corrected words
0x024         ECC_UNCORR     RO     0                       [15:0] uncorrectable words
0x040 + 8w    WIN_RANGE w    RW     0                       [11:0] first tone, [27:16] last
                                                            tone, window w = 0..7
0x044 + 8w    WIN_BASE w     RW     0                       [10:0] base address, [31] enable
============= ============== ====== ======================= ===================================

Unused bits read as 0 and are ignored on write. L in the ID reset value is
LANES. Reading COMMIT returns 0. STATUS bits 1 and 2 come from the core
through two-stage synchronizers and lag it by up to three hclk cycles.

STEP, INIT_COEF, the injection registers and the windows are staged. They take
effect in the core only through a commit. Writing COMMIT with bit 0 set copies
them into the held copy and sets the commit pending bit, which clears when the
core has taken the copy. Writing COMMIT with bit 0 clear does nothing. Bit 1
asks for a sweep with the committed initial coefficient, and bit 2 asks for
both ECC counts to be cleared when the core takes the commit (see
`Count reads`_). Bits 1 and 2 travel with the held copy, so every commit
replaces them, a COMMIT that has to wait for the previous handshake keeps
them, and an AHB reset leaves them in the held copy.

The reset values of the core's active configuration equal the staged reset
values above, so after both resets no window is enabled and every tone
passes.

Error injection
~~~~~~~~~~~~~~~

When a commit is taken with INJECT_BANKS not zero, each chosen bank arms a
one-shot injection, and banks armed before stay armed. The next word written to
that bank, by a sweep or an update, has the enabled bit positions (0 to 38, see
:doc:`spec`) inverted after encoding, and the bank then disarms. Two equal
enabled positions flip that bit once. Every commit replaces the injection bits,
and a commit with INJECT_BANKS zero leaves armed banks armed, so a bank still
armed uses the bits of the latest commit. Positions above 38 are ignored. The
sweep writes addresses in ascending order, so a bank armed before a sweep takes
its error at address 0.

Count reads
~~~~~~~~~~~

A read of ECC_CORR or ECC_UNCORR takes a snapshot of both counts in the core,
through a request and acknowledge, and holds ahb_hreadyout low for three or
four hclk cycles (wait states) at the functional clocks, until it returns.
Both counts are from the same core cycle. The request rises on the hclk edge
that ends the read's address phase, and the core captures the snapshot on the
fourth clk edge after it, with the counts left by the third. A clk edge that
falls on that hclk edge may count as the first or not. This holds when the
previous count read completed at least eight hclk cycles before, so that its
handshake is idle again.

The counts are cleared by the core reset and by a commit with COMMIT bit 2,
which sets both to 0 on the clk edge that acknowledges it (see
`Commit timing`_, and `Where requests meet`_ for a count or a read on that
edge). For example, a commit taken with an in_sym tone whose first beat is
accepted on clk edge n clears the counts on edge n+1. Words due to be
counted on edge n+1 are lost, and a count read whose snapshot falls on edge
n+1 still returns the old counts, while one on edge n+2 returns 0 or what was
counted since.

Commit timing
~~~~~~~~~~~~~

The commit request reaches the core through three synchronizer stages. The
core takes the held copy on a clk edge (see :doc:`spec`, Configuration) and
acknowledges on the next one. The acknowledge crosses back through two stages,
so STATUS[0] clears on the second hclk edge after the acknowledge edge: a
STATUS read whose address phase ends on that edge or before returns 1 (from
the read whose address phase is the COMMIT's data phase on), every later read
0. That is one to two hclk cycles after the acknowledge. An hclk edge that
falls on the acknowledge edge itself may count as the first or not.

Edge 1 below is the first clk edge after the hclk edge that ends the COMMIT
write's data phase. The at-once rows hold while no beat is offered between
the COMMIT and the acknowledge.

========================== ================================= ===================================
Commit taken               Take and acknowledge              in_ready
========================== ================================= ===================================
With an in_sym tone        Taken on the clk edge that        High through the tone, as for any
                           accepts the tone's first beat,    tone.
                           if that is edge 5 or later, and
                           acknowledged on the next.
At once, core idle         Request after edge 3, taken on    Falls on edge 6. Low for one cycle,
                           edge 5, acknowledged on edge 6.   or until the sweep of a clear ends.
At once, when a sweep ends Taken on the edge after in_ready  High for exactly two cycles, then as
                           rises, acknowledged on the next.  above.
With count clear (bit 2)   Taken and acknowledged as in the  As in the row that applies.
                           row that applies. Both ECC counts
                           become 0 on the acknowledge edge.
========================== ================================= ===================================

At the functional clocks, edge 6 falls 3.5 to 4.3 ns after the COMMIT data
phase ends, so for a commit taken at once by an idle core STATUS[0] clears on
the third hclk edge after that data phase: reads whose address phases lie in
the first three hclk cycles after it return 1, reads from the fourth cycle on
return 0. For a commit taken with an in_sym tone, STATUS[0] clears 3.2 to
5.7 ns (one clk period plus one to two hclk periods) after the clk edge that
accepts the tone's first beat.

Where requests meet
-------------------

======================================== ===================================================
Case                                     Outcome
======================================== ===================================================
Commit against traffic                   The core takes the commit at the first tone with
                                         in_sym whose first beat is accepted on edge 5 or
                                         later (`Commit timing`_), or at once if no beat
                                         was accepted since the core reset. Tones before it
                                         finish with the old configuration.
Commit with clear against a symbol start The in_sym tone is accepted and waits. Every earlier
                                         tone finishes its writes, the sweep runs with the
                                         new initial coefficient, then the in_sym tone reads
                                         the swept memories.
Commit during a sweep                    Held until the sweep ends, then taken as above.
Count read against a core reset          A read that finds the core in reset, or sees it
                                         enter reset while waiting, gets ERROR. A read that
                                         completes returns counts from one core cycle,
                                         before or after the reset.
Count clear against a count              The clear wins. Words due to be counted on the
                                         acknowledge edge are lost, and words due later are
                                         counted from 0.
Count read against a count clear         A snapshot captured on the acknowledge edge or
                                         earlier returns the counts from before the clear,
                                         a later one the counts after it.
Count clear with a clear request         The counts clear on the acknowledge edge, and the
                                         sweep then runs as for a clear request alone. The
                                         in_sym tone's own words are counted after the
                                         sweep.
Scale read against a read-modify-write   The read-modify-write completes first. The read
                                         waits up to two cycles and returns the new word.
Bank read against a write-back           The read goes first. The write waits in the bank's
                                         one-entry buffer. A read of the buffered address
                                         cannot happen, because of the next row.
Two tones on one coefficient address     The later tone waits at the front until the earlier
                                         one has written its coefficients and scale, so it
                                         reads the updated values, exactly as in sequential
                                         order.
Staged writes while a commit is pending  ERROR, and the register keeps its value.
COMMIT while a commit is pending         ERROR, and nothing changes.
COMMIT while the previous handshake      The commit is accepted and waits, with its bits 1
finishes                                 and 2, until the handshake is idle.
Reads while a commit is pending          Served, with the staged values.
AHB reset during a commit                The held copy is kept. The core takes it whole or
                                         not at all, so a count clear in it happens exactly
                                         when the new configuration does. STATUS shows no
                                         commit pending.
Core reset during a commit               The core takes the commit after its sweep, as it
                                         has accepted no beat yet. A count clear in it finds
                                         the counts already 0.
Core reset against stream transfers      No transfer completes on either stream from the
                                         clk edge on which the synchronized reset asserts.
======================================== ===================================================
