Queenstown-RFI specification
============================

The block ``rfi_canceller`` removes common-mode narrowband ingress from the
upstream tones of a 16-port G.fast distribution-point vectoring processor. It
sits between the per-line FFT reorder (west) and the vectoring canceller
(east). Amateur and broadcast radio ingress reaches every line of a binder as
one source with a different coupling per line and tone, so on every tone in up
to eight programmable windows we estimate that source from all 16 lines,
subtract each line's share of it, and track the couplings by LMS. Crosstalk
that is not common to all lines is left for the vectoring canceller. Tones
outside the windows pass through unchanged, at the same latency.

The block is one flat hard macro in ASAP7 with 16 coefficient SRAMs, one
scale SRAM and about 114,500 placed standard cells, spares included (`Size`_). Ports and registers are
specified in :doc:`interface`. This document fixes the arithmetic, the
pipeline, the memories, the clocks and resets, and the floorplan.

Algorithm
---------

For a windowed tone with line samples :math:`x_l` and stored coefficients
:math:`c_l`, :math:`l = 0..15`, the block computes, in order:

========= ==========================================================
Step      Operation
========= ==========================================================
read      read the 16 coefficients and the tone's scale, correct ECC,
          renormalize (halve) if needed
combine   :math:`S = \sum_l \overline{c12_l}\, x_l`
reference :math:`r = \mathrm{sat15}(\mathrm{round}(S \cdot \mathrm{scale}))`
cancel    :math:`e_l = \mathrm{sat12}(x_l - \mathrm{round}(c12_l\, r))`
update    :math:`c'_l = \mathrm{sat16}(c_l + \mathrm{round}(2^{-s} e_l \overline{r}))`
new scale :math:`\mathrm{scale}' = \mathrm{recip}(\sum_l |c12'_l|^2)`
write     write the 16 updated coefficients and the new scale
========= ==========================================================

:math:`r` is the least-squares estimate of the ingress given the couplings, so
:math:`c_l r` is line :math:`l`'s share of it. The output sample of line
:math:`l` is :math:`e_l`. The scale that a tone uses is the one written with
its coefficients at their last update, so the reciprocal runs after the cancel
pass and stays off the latency path. The new coefficients and scale are used
the next time the same coefficient address is read (normally the same tone in
the next symbol).

Number formats
--------------

All values are two's complement unless stated. Every rounding is half up
(add half an LSB of the result, then shift right arithmetically), and every
narrowing saturates to the most negative or most positive code.

=================== ===== =========================================== ==========
Quantity            Bits  Meaning                                     LSB
=================== ===== =========================================== ==========
sample x, I and Q   12    line sample                                 2^-11
coefficient c       16    coupling, Q1.15                             2^-15
c12                 12    ``c[15:4]``, the top 12 bits (truncation)   2^-11
S, I and Q          29    combine sum, full precision                 2^-22
P                   28    power :math:`\sum |c12|^2`, unsigned        2^-22
scale               16    ``{E[4:0], M[10:0]}``, see below            
r, I and Q          15    reference, Q4.11                            2^-11
e, I and Q          12    cancelled sample                            2^-11
step s              4     LMS step exponent, 0..15                    
=================== ===== =========================================== ==========

The combine and cancel products use only ``c12``. The update adds to the full
16-bit coefficient.

Combine
~~~~~~~

With :math:`c12 = a + jb` and :math:`x = u + jv` (raw integers),

.. code-block:: text

   S_I = sum over l of ( a*u + b*v )        29 bits, no rounding
   S_Q = sum over l of ( a*v - b*u )

Reference
~~~~~~~~~

The scale word holds a mantissa ``M`` (11 bits, unsigned) and a right shift
``E`` (5 bits), with :math:`\mathrm{scale} = M \cdot 2^{-E}` in units that make
:math:`r = S \cdot 2^{11} / P` in raw integers. If the tone was halved on read
(see `Coefficient renormalization`_), the shift used is ``E' = E - 2``, or 0 if
``E`` is below 2. Then, for each of I and Q,

.. code-block:: text

   t = S * M                                   40 bits signed
   r = sat15( (t + 2^(E'-1)) >>> E' )          for E' >= 1
   r = sat15( t )                              for E' = 0

``sat15`` limits to -16384..16383. The 15-bit reference (three integer bits
above the sample format) is needed because halved coefficients ask for a
reference of up to several times full scale: with real ingress of 0.6 on all
lines and coefficients halved to 0.25, :math:`r = 2.4`.

Cancel
~~~~~~

With :math:`r = p + jq`,

.. code-block:: text

   y_I = a*p - b*q                             28 bits
   y_Q = a*q + b*p
   e_I = sat12( u - ((y_I + 2^10) >>> 11) )
   e_Q = sat12( v - ((y_Q + 2^10) >>> 11) )

Update
~~~~~~

With :math:`e = g + jh` and the tone's step ``s``, and the full coefficient
:math:`c = C_I + j C_Q` (after any halving),

.. code-block:: text

   z_I = g*p + h*q                             28 bits
   z_Q = h*p - g*q
   C'_I = sat16( C_I + ((z_I + 2^(6+s)) >>> (7+s)) )
   C'_Q = sat16( C_Q + ((z_Q + 2^(6+s)) >>> (7+s)) )

A step of 0 is the largest. The tone's step is the one active when the tone
was admitted (see `Configuration`_).

Power and reciprocal
~~~~~~~~~~~~~~~~~~~~

The new power is :math:`P = \sum_l (a'^2 + b'^2)` over the updated
coefficients' top 12 bits, an unsigned value of at most :math:`2^{27}`. The
reciprocal ``recip(P)`` gives the scale word:

1. If ``P = 0``: ``M = 2047``, ``E = 0`` (the largest scale).
2. Otherwise let ``k`` be the position of the leading one of ``P`` (0..27).
   ``E = k``.
3. Normalize: ``p16`` is the 16 bits starting at the leading one, that is
   ``(P << (27 - k)) >> 12`` taken as an unsigned Q1.15 value in [1, 2).
4. Seed: ``i = p16[14:7]`` (8 bits) indexes a 256-entry table of 12-bit
   values ``y0[i] = round(4096 / (1 + (2i + 1) / 512))``, rounded to nearest.
   The first entries are 4088, 4072, 4056, 4041 and the last is 2050.
5. One Newton step:

   .. code-block:: text

      t = p16 * y0                             28 bits unsigned
      d = (2^28 - t) >> 12                     16 bits
      M = min(2047, (y0 * d + 2^15) >> 16)

Then :math:`M \cdot 2^{-E} \approx 2^{11} / P`, so that the reference step
above gives :math:`r \approx S \cdot 2^{11} / P`. The table is generated by
the formula at elaboration; the model and the RTL each compute it.

Coefficient renormalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because :math:`r` is the least-squares fit, each update is orthogonal to the
coefficient vector, so the norm of a tone's coefficients only grows. When any
I or Q component of the 16 coefficients read for a tone (after ECC) is 16384
or more, or -16384 or less, all 32 components are halved as
``C_h = (C + 1) >>> 1`` before use, computed at 17 bits so that 32767
becomes 16384. The test is made after an uncorrectable word has been replaced
by the initial coefficient. The halved coefficients feed the combine,
cancel and update steps, the shift ``E' = E - 2`` compensates the stored
scale, and the update writes back the halved coefficients' update. The new
scale is computed from what is written, so a scale always belongs to the
coefficients stored beside it.

Reference model
~~~~~~~~~~~~~~~

``model/rfi_model_pkg.sv`` is a package of functions, bit-exact with this
section, that the testbench calls. It keeps the coefficient and scale
memories as arrays and processes tones in admission order. The block gives
exactly the model's results for every tone, because a tone whose coefficient
address is still being updated by an earlier tone waits for it
(`Hazards`_).

Windows and addresses
---------------------

Eight windows are set over AHB, each with a first tone, a last tone
(inclusive), a base address and an enable. A tone ``t`` is in window ``w``
if the window is enabled and ``first <= t <= last``. If several windows
hold a tone, the lowest-numbered wins. A window with ``first > last`` holds
no tone.

A windowed tone's coefficient address is ``(base + t - first) mod 2048``.
Its scale is entry ``addr mod 8`` (bits ``16*(addr mod 8) + 15`` down to
``16*(addr mod 8)``) of scale word ``addr div 8``.

Software must keep the windows' address ranges disjoint. If they overlap,
results are still exact (see `Hazards`_) but the latency bound does not hold.

Memories
--------

===================== ==================== ============================================
Instance              Macro                Contents
===================== ==================== ============================================
``u_bank[0..15]``     fakeram7_2048x39     line l's coefficient at each address
``u_scale``           fakeram_256x128      eight scales a word
===================== ==================== ============================================

Both macros are single-port, with a registered read (data valid one cycle
after the address edge) and no write mask. Their Liberty is typical-only, so
timing sign-off derates them by 10% and every figure that rests on them is an
estimate. The project's own simulation models (``rtl/sim``) overwrite on
write, unlike the kit's, which ORs the written data into the array.

Coefficient word and SEC-DED code
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank word is ``{p, h[5:0], d[31:0]}`` with ``d = {C_Q, C_I}``. The check
bits form an extended Hamming code over 38 positions. Number the positions
1 to 38, put the check bits ``h[j]`` at positions :math:`2^j`
(``j = 0..5``), and the data bits ``d[0]`` to ``d[31]`` in order at the
other positions (3, 5, 6, 7, 9, ...). ``h[j]`` is the XOR of the data bits
whose position has bit ``j`` set. ``p`` is the XOR of all 38 other bits.

On read, the syndrome is the 6-bit XOR of the positions of all set bits
among the 38, and ``q`` is the XOR of all 39 bits.

========================== ========================================================
Syndrome and parity        Outcome
========================== ========================================================
syndrome 0, q = 0          no error
q = 1, syndrome 0          ``p`` is wrong, data good, counted as corrected
q = 1, syndrome 1..38      flip that position, counted as corrected
q = 1, syndrome 39..63     uncorrectable, counted
syndrome not 0, q = 0      uncorrectable, counted
========================== ========================================================

An uncorrectable word's coefficient is replaced by the tone's initial
coefficient (the one carried by the tone). The stored scale is used as read.
The error-injection register (:doc:`interface`) flips chosen codeword bits
(bit index 0..38 of the word above) of the next word written to each chosen
bank, after encoding.

Scale memory
~~~~~~~~~~~~

A new scale is written by a read-modify-write of its word: two back-to-back
cycles (read, then write with the 16-bit field replaced) that nothing else can
split. A scale read for a new tone that meets one waits up to two cycles.

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

After the core reset ends, a sweep writes every bank address with the active
initial coefficient (SEC-DED encoded) and every scale word with eight copies
of ``recip(16 * (a^2 + b^2))``, where ``a`` and ``b`` are the top 12 bits of
the initial coefficient's I and Q. It writes the addresses in
ascending order, takes 2,048 cycles plus a few, counts no ECC events, and
in_ready is low meanwhile. A commit with the clear request runs the same sweep
with the committed initial coefficient (see `Configuration`_).

Pipeline and latency
--------------------

The block accepts one beat (four lines' samples) a cycle. LANES, the sizing
parameter, is 2, 3 or 4 and gives the number of complex multiply lanes. In
row ``j`` of a pass, lane ``i`` handles line ``j*LANES + i``, so a windowed
tone needs ``R = ceil(16/LANES)`` rows for each of the combine and cancel
passes. Passed tones leave through a samples-only read of four lines a cycle,
so they take four cycles at every LANES.

Cycle 0 is the first beat of a tone on the input port, with out_ready high
and the pipeline free. At four lanes:

======== ================================================================
Cycle    Work
======== ================================================================
1        input port register (beat 0)
2        window match, registered hit, window and address
3        bank and scale address registers
4, 5     SRAM read, raw read register
6        SEC-DED correction
7        renormalization test and halving, coefficients written to the slot
8 to 11  combine operand registers, rows 0 to 3
10 to 13 combine products, rows 0 to 3
14 to 16 lane sums, transfer to the centre, cross-lane sum
17 to 19 scale multiply, shift, round and saturate, r registered
20       r in each lane, cancel operand registers for row 0
21 to 23 cancel multiply, subtract, round and saturate
24, 25   transfer to the east edge, output port register
======== ================================================================

The latency from the first beat in to the first cancelled beat out is 25
cycles at four lanes, 28 at three and 30 at two, against the bound of 32
(three lanes need two cancel rows for beat 0, two lanes three more combine
rows and one more cancel row). Passed tones leave at the same latency.
Output beats of a windowed tone may have gaps at three and two lanes.

The update, bank write-back and new scale follow off the latency path, by
about cycle 40. A windowed tone takes ``R`` cycles of the back and a passed
tone four, so a symbol of 4,096 tones with 2,048 windowed takes
``2048 * R + 2048 * 4`` cycles: 16,384 at four lanes, 20,480 at three and
24,576 at two, against the 29,375-cycle symbol.

Register file
~~~~~~~~~~~~~

The register file holds a tone from its first sample write to its last cancel
read: 8 slots, each 16 lines of a 24-bit sample and a 32-bit coefficient, in
flip-flops. Slice ``i`` holds the lines that lane ``i`` handles, so the
combine and cancel read ports are local to their lane. Each read is one cycle
from the file's address register through the decoder and an AND-OR multiplexer
to the lane's operand register. The passed-tone read takes four lines' samples
a cycle.

The storage is written through write clock gates (`Clocking`_), so a storage
flop is clocked only on the edges that write it and has no hold multiplexer. A
beat writes the lines of one slot and one beat index, which at LANES = 2 are
two rows of each slice (48 flops), and a windowed tone's coefficients write
every row of one slot on one edge (256 flops a slice at LANES = 2). Each slice
therefore has one sample gate for every slot and beat index and one
coefficient gate for every slot, 40 in all at any LANES, because every beat
holds at least one line of every slice. Every beat that the input stage
keeps is written, a passed tone's included, and the beats it discards after a
core reset are not. Only a windowed tone writes coefficients. At LANES = 2 a
kept beat therefore opens one sample gate in each slice, and a windowed tone
one coefficient gate in each slice. The sample gates decode
``beat_valid``, ``beat_slot`` and ``beat_index``, which the input stage
registers, and the coefficient gates take the ``coef_write`` bits that each
slice decodes a cycle ahead from the front. With the workload's mix (4,096
tones in 24,576 cycles, half of them windowed) a slice writes on average about
32 sample flops and 21 coefficient flops a cycle, 1.5% of its storage.

Slots and admission
~~~~~~~~~~~~~~~~~~~

The file slot splits the pipeline in two. The front (admission, window match,
bank read, correction) fills a slot. The back (combine to output) starts on a
slot once its samples and coefficients are all written, in admission order,
and then runs the fixed schedule above.

A tone's four beats must arrive on consecutive cycles, and in_ready falls only
between tones (reset aside). A gap inside a tone delays that tone's back start
and never corrupts data, but the latency bound assumes contiguous beats.

The front admits a tone only when the back can start it on its scheduled
cycle, that is eight cycles after its first beat. in_ready is therefore held
low between tones until the back's backlog has drained. This keeps the
latency of every admitted tone that does not wait at the front at the figure
above once output stalls end, and at two and three lanes it paces windowed
tones to the back's rate.
The admission decision is registered, so it counts the hold of its own cycle
but cannot see a hold that out_ready low in that same cycle raises one cycle
later. A tone whose first beat is accepted in the cycle after out_ready was
low can therefore leave one cycle late (26, 29 or 31 cycles), still within
the bound. Seeing that stall in time would need a path from out_ready on the
east edge to in_ready on the west edge inside one cycle.

Output backpressure is one registered hold, raised by the output skid buffer,
that stops the back as a whole. Memory accesses in progress always complete
into holding registers, because an SRAM's output is not kept once its chip
enable falls.

The latency bound of 32 cycles holds for tones that see out_ready high from
their first beat to their first output beat, whose beats are contiguous, in
symbols of at least 16 tones whose windows have disjoint address ranges, apart
from a tone whose coefficient address one of the 16 tones before it used, and
the in_sym tone of a commit with clear. These wait at the front (`Hazards`_,
`Configuration`_) and leave later.

Hazards
~~~~~~~

A bank read has priority over a bank write, and each bank has a one-entry
write buffer. A tone whose coefficient address equals that of an earlier tone
still in flight waits at the front, before its bank read, until that tone's
coefficients and scale are both written. Its back start slips accordingly, and
results stay those of the sequential model.

Clocks and resets
-----------------

===== ======== ======================== ============
Clock Port     Functional               Scan shift
===== ======== ======================== ============
core  clk      0.709 ns (1.41 GHz)      10 ns
AHB   hclk     2.5 ns (400 MHz)         10 ns
===== ======== ======================== ============

The clocks are asynchronous. Setup uncertainty is 21 ps and hold 8 ps on both.
The timing corners are SS (0.63 V, 100 C) with OCV for setup, and FF for hold.

``rst_n`` (core) is asynchronous to ``clk``. It passes through a three-stage
synchronizer on both edges, so the internal core reset asserts and releases
only on a ``clk`` edge. The synchronized reset clears ``in_ready`` and
``out_valid`` on that same edge, so neither stream port completes a transfer
while the core is in reset and neither handshake output changes between
edges. Core flops use the synchronized reset synchronously or have no reset.

``hresetn`` (AHB) is released in step with ``hclk``, as AHB requires, and is
used directly as a synchronous reset by the fabric-domain flops. It is timed
like the other AHB inputs. A transfer in the first cycle after its release is
served.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 16 ``clk`` cycles and at least 4 ``hclk``
cycles. Three cycles fill the synchronizer, one clears the pipeline, and the
AHB side must see the core in reset (two-stage synchronizer) to end a pending
count read. ``hresetn`` must stay low for at least 2 ``hclk`` cycles.

A core reset alone
~~~~~~~~~~~~~~~~~~

The core pipeline, slots, write buffers, counters, armed injections and the
active configuration return to their reset values, and the initialization sweep
runs again with the reset value of the initial coefficient. Tones in flight are
lost, and their coefficient updates may or may not have been written. in_ready
stays low until the sweep ends. Then the input stage accepts and discards beats
until one with in_sym set, so a source that was not reset and was in the middle
of a tone is realigned at the next symbol. Commits and count reads on the AHB
side see the core in reset as :doc:`interface` describes.

An AHB reset alone
~~~~~~~~~~~~~~~~~~

The staged registers, the bus state and the fabric side of both handshakes
return to their reset values. The held copy of the configuration has no reset
and is not changed, so a commit that is in transfer is either taken whole by
the core or not at all. The core keeps running with its active configuration.
A new commit starts only once the core has dropped its acknowledge from the
previous one.

Configuration
-------------

Configuration is staged in the AHB domain. Writing COMMIT copies the staged
registers into a held copy and starts a four-phase request and acknowledge to
the core. The core takes the held copy into its active configuration:

- at the admission of a tone whose first beat has in_sym set, so the new
  configuration applies from that tone on;
- or at once, if no beat has been accepted since the core reset ended;
- never during a sweep.

A commit request applies to an in_sym tone whose first beat is accepted at
least one cycle after the request reaches the core (after its three
synchronizer stages), that is on edge 5 or later (:doc:`interface`, Commit
timing). Every tone carries its own step and initial coefficient from
admission to write-back, so tones of the previous symbol still in flight finish
with the old values.

A commit with the clear request runs the sweep with the newly committed
initial coefficient before the symbol's first tone reads a bank. The sweep
starts only after every tone admitted before it has finished its coefficient
and scale writes, write buffers included, so no late update lands on a swept
address. The in_sym tone itself is accepted, waits at the front through the
sweep, and then proceeds; in_ready is low after it until the sweep ends.

A commit with the count clear (COMMIT bit 2) clears both ECC counts as the
core takes it (see `ECC counts`_). It may come with the clear request, and
then the counts clear before the sweep starts.

ECC counts
~~~~~~~~~~

The corrected and uncorrectable counts are 16-bit saturating counters in the
core domain. Both may step by up to 16 in a cycle. A windowed tone's corrected
and uncorrectable words are counted on the ninth clk edge after the edge that
accepts its first beat, or later if the tone waits at the front for a hazard
or a sweep. An AHB read of a count takes a snapshot of both through a second
four-phase handshake, with wait states until it returns.

The counters are cleared by the core reset and by a commit with the count
clear. Such a commit sets both to 0 on the clk edge after the one that takes
it, which is the edge that raises the acknowledge. A step due on that edge is
dropped, because the clear has priority, and later steps count from 0.

Crossings
~~~~~~~~~

Synchronizers are three stages into ``clk`` and two into ``hclk``. The data of
both handshakes (held configuration and count snapshot) is stable whenever the
other side samples it. Every crossing has a maximum delay of one core period
(0.709 ns) and no hold check.

Test
----

There are 16 scan chains, 15 on ``clk`` and one on ``hclk``, with
``scan_in[15:0]`` and ``scan_out[15:0]`` on the west edge. ``scan_en``
selects shift and opens every write gate, and ``test_mode`` holds the core
reset inactive and opens every unit gate. In capture a write gate therefore
follows its enable, and a storage flop loads only where its group's write
condition holds. A write enable stuck at 1 or at 0 is thus seen by the chains,
where a gate opened by ``test_mode`` would pass every capture edge and hide it.
Both modes hold ``scan_en`` constant, so their timing does not change. The
scan shift mode runs both clocks at 10 ns. All flops but the
core reset synchronizer's and the spare flops (`Spare cells`_) are scan flops. The chains hold no lockup latches,
and the shift paths meet hold with hold buffers only.

Flops are swapped after the floorplan and stitched by location after global
placement (``flow/scan_stitch.tcl``), so that placement and the early
sign-off see a complete netlist. Chains in that order change clock gate
wherever two gates' flops share a region, and a link between two gates needs
a hold buffer once its clock paths part near the root. In run rel1 (release
1.0) 1,809 links changed gate, and 3,330 hold buffers served shift paths only
(runs/cell_count.rst). The chains are therefore stitched again in clock-tree
order once the tree is built (``flow/scan_reorder.tcl``). This runs in the
clock-tree stage after the SRAM clock leaves are hung and before the first
hold repair. The 16,890 ``clk`` flops are put in one sequence:

- clock gate by clock gate, in 106 groups (the 25 unit gates, the 80 write
  gates, and the free ``clk`` flops as one group), the groups ordered by
  nearest neighbour and then by 2-opt on their centres;
- inside a gate, leaf buffer by leaf buffer in nearest-neighbour order;
- inside a leaf, the nearest flop next.

======== ===== ========== ====================================================
Chains   Clock Flops      Order
======== ===== ========== ====================================================
0 to 14  clk   1,126 each the ``clk`` sequence, cut into 15 equal parts
15       hclk  767        the ``hclk`` flops, leaf by leaf
======== ===== ========== ====================================================

No chain ends on a synchronizer flop. Where a cut would, the last plain flop
of that part takes the end. Each chain starts at the output of its
``scan_in`` port buffer and ends at the input of its ``scan_out`` port
buffer, and the 32 port buffers and the ports are kept. Buffers and inverters
that served only the old links are removed. The reorder writes the chains flop
by flop to ``4_1_scan_order.txt`` in the flow's results, and the chain lengths
to the clock-tree stage's log. In run rel12 (release 1.2) the chains change
gate on 25 links and pass between two leaves of one gate on 636, 459 old link
cells were removed, and 90 hold buffers serve shift paths only
(runs/scan_order.rst). With the 105 gates the chains change gate on about 120
links, and at most 125 are allowed. Chain 15 holds 767 flops since the count
clear added two ``hclk`` registers (``count_clear_waiting`` and
``held_count_clear`` in ``u_config``).

Two checks cover the chains:

- The scan chain check (``make chain-check``) traces every chain on the
  clock-tree database and classes each link as on one leaf, on one gate or a
  gate change. It fails above 125 gate changes, on a latch in a chain path, and
  where a chain differs flop by flop from the reorder's order file. Its case
  (``make chain-check-case``) swaps two chain ends in memory and must fail.
- The scan shift check (``make check-scan``) shifts through the chains of the
  routed netlist and compares their lengths with the reorder's report in the
  clock-tree stage's log. Its capture case shifts in a pattern whose bits in
  the flops behind the write gates' enables (``beat_valid`` and every
  ``coef_write`` bit, found in the netlist) hold every enable low, gives one
  capture edge with ``scan_en`` low, and shifts out. All 7,168 storage flops
  must keep their shifted values. A copy of the netlist with one write gate's
  test enable on ``test_mode`` must fail it (``make check-cases-own``).

Size
----

The standard-cell count follows from each unit's registers and arithmetic. The
kit's scan flops have a QN output only, so a register bit that loads on an
enable takes three cells (the flop, the inverter of its output and the hold
multiplexer in front of it). From release 2.0 the register file's storage
flops are clocked through write gates and have no hold multiplexer. A radix-4 Booth product of 12 by 12 bits, with
its share of the 4:2 tree and of the carry-save result register, takes about
600 cells, and a reciprocal (28-bit power to the 16-bit scale word) about
2,700. The plan below is for LANES = 2. The early estimate is the plan of
runs/first_synthesis.rst, made for four lanes, and the measured count is that
of run rel1 (commit eac73a7, release 1.0, runs/cell_count.rst).

================================ ====== ======= ========== ==========================================
Unit                             Early  Plan    Run rel1   Basis
================================ ====== ======= ========== ==========================================
Lane datapath, each of two       6,000  12,500  12,684,    14 Booth products (combine, cancel and
                                                12,692     update four each, power two), about 850
                                                           more register bits, rounding and saturation
File slice, each of two          5,000  15,500  15,806,    3,584 storage bits (8 slots, 8 lines, 56
                                                15,831     bits) at three cells, two 56-bit 64-way
                                                           read multiplexers and the samples-only port
                                                           (about 4,000), write decode and halving
16 bank wrappers                 8,800  17,300  17,255     227 register bits a bank at three cells,
                                                           SEC-DED encoder, syndrome and corrector
                                                           (about 240), write buffer and injection
Reference unit                   6,000  8,000   8,039      two 29 by 11 scale products (about 1,100
                                                           each), the reciprocal, the cross-lane sum
Control                          1,500  7,400   7,432      1,362 register bits, the reciprocal of the
                                                           sweep's initial scale, two ECC counters that
                                                           step by up to 16, hazards and schedule
Input stage                      1,500  2,900   2,937      642 register bits, eight window matches and
                                                           the address add
Output stage                     800    1,800   1,779      497 register bits, skid buffer
AHB registers and crossings      2,500  3,100   3,132      805 register bits, read multiplexer
Scale memory wrapper             800    450     445        65 register bits, read-modify-write
Clock gates, reset, top level           150     147        24 unit clock gates, 3 synchronizer flops
Synthesized                      66,000 97,100  98,179
Taps and end caps                       4,000   3,971      the outline and the 25 um tap pitch
Port buffers and tie cells              350     339        one buffer for each signal port bit
Clock tree                              850     859        a leaf buffer for about 25 clock pins, the
                                                           levels above, a leaf for each SRAM
Setup and design repairs, net           6,500   7,441      about 7% of the synthesized cells, less
                                                           those that the repairs replace
Hold buffers, functional paths          2,300   2,556      about 2.5% of the synthesized cells
Hold buffers, scan shift paths          3,300   3,330      chain links between two clock gates' flops
                                                           or two leaves of one gate, with the chains
                                                           stitched by location
Placed                           85,000 114,400 116,675
================================ ====== ======= ========== ==========================================

The planned size is 114,400 placed standard cells, taps included, with a
tolerance of 7,000 cells either way (about 6%). The units' registers are fixed
by the RTL and their logic moves with the synthesis settings only, by about 2%
(2,000 cells). The layout's additions follow the timing closure: the repair
cells depend on how far placement misses the clock, and the hold buffers on
the tree's skew and on the chain order, so they are given 35% (5,000 cells).
Each further lane adds a datapath of about 12,500 cells and splits the same
file into more slices.

The plan and the measured counts are those of release 1.0, with 24 unit
gates. Its shift-path hold buffers were planned for chains stitched by
location after global placement. In run rel1 those chains changed gate on
1,809 links where about 60 changes would do, and the shift paths took 3,330
hold buffers (runs/cell_count.rst). Chains that take each gate's flops
together would need about 760 by an estimate from the links' skew. Release 1.2
builds such chains (`Test`_) and adds one clock gate, for the input stage
(`Clocking`_).
Release 1.3 adds the 1,691 cells of the spare modules (`Spare cells`_), so
its routed layout holds 114,505 standard cells (run rel13,
runs/cell_count.rst).

Floorplan
---------

The outline is a rectangle of width twice its height, sized so that cells,
taps and macros fill 62% of the core, and fixed at RTL freeze. The RTL was
frozen at commit aadf848, whose first layout is run fx4, and the signed-off
layout is run rel1 (commit eac73a7, release 1.0). The outline comes from run fx1, before
the freeze (RTL of commit 280cda8, runs/index.rst): its routed area
of 17,105 um2 of standard cells and taps and 55,596 um2 of macros at 62% gives
the frozen outline in the table below, on the site and row grid. The routed
DEF of run rel1 has exactly this outline. After freeze, an RTL change
needs a reason from a report, a review or a failing test.

=============== ============================================
Outline         Size
=============== ============================================
Core            484.272 x 242.190 um (8,968 sites, 897 rows)
Core margin     1.998 um left and right, 1.890 um top and bottom
Die             488.268 x 245.970 um, 120,099 um2
=============== ============================================


.. code-block:: text

                                   AHB inputs   rst_n clk hclk hresetn   AHB outputs
    +--------+---------------------------------------+-----------+---------------------------------------+--------+
    | input  | lane 0                                | control   | lane 1                                | output |
    | stage  | register file slice 0                 | reference | register file slice 1                 | stage  |
    | AHB    | logic of banks 0, 2, ..., 14          | scale     | logic of banks 1, 3, ..., 15          |        |
    | regs   | (region lane_0)                       | logic     | (region lane_1)                       | (region|
    |        |                                       |           |                                       |u_output|
    +--------+---------------------------------------+           +---------------------------------------+--------+
    |########|   |:|   |   |:|   |   |:|   |   |:|   |:|         |   |:|   |   |:|   |   |:|   |   |:|   |########|
    |########| 0 |:| 2 | 4 |:| 6 | 8 |:|10 |12 |:|14 |:|---------| 1 |:| 3 | 5 |:| 7 | 9 |:|11 |13 |:|15 |########|
    |########|   |:|   |   |:|   |   |:|   |   |:|   |:| scale   |   |:|   |   |:|   |   |:|   |   |:|   |########|
    |########|   |:|   |   |:|   |   |:|   |   |:|   |:| memory  |   |:|   |   |:|   |   |:|   |   |:|   |########|
    +--------+---------------------------------------+-----------+---------------------------------------+--------+
    west: in_* above the row, scan ports beside it                                 east: out_* above the row
    south: banks 166.6 um tall, scale memory 84 um tall, ':' a 10 um channel between facing pin edges,
    '#' kept free of cells

The drawing is the block as built at LANES = 2, in the routed layout of run
rel1 (commit eac73a7, runs/routed_rel1.png). The input stage, the AHB
registers, control, the reference unit and the scale memory's logic have no
region, and placement put them where the drawing shows. At LANES = 3 the
row holds six banks of lane 0 and five each of lanes 1 and 2, the scale
memory falls after the eighth bank among those of lane 1 (between banks 4
and 7), and lane 1's region spans it, while at LANES = 4 each of four
regions stands over four banks, with the scale memory between lanes 1 and 2.

The banks stand in one row flush with the south core edge, grouped by lane:
the lines ``l`` with ``l mod LANES = i`` under lane ``i``, with region widths
in proportion. Only samples, lane sums and the reference cross the die. Each
pair of banks faces its pins (MY on the left, R0 on the right) across a
channel of about 10 um that holds no cells, and pairs abut on their pinless
sides. Macros are never rotated, because their M4 pins lie on one vertical
edge. The scale memory sits at the centre under the reference unit. Lane,
file slice and bank logic are kept above their banks by placement regions.
The regions hold through placement and its setup repairs, each cell that a
repair adds or moves joining the region it stands in; they are lifted before
the clock tree, so that tree and repair cells stand next to their loads
(runs/closure.rst).

Signals use M1 to M7. The supply has rails on M1 and M2, straps on M5 to M7
and top straps on M8 and M9. The static IR drop is at most 3% on each rail,
with 5 mW for each bank and 3 mW for the scale memory.

Clocking
~~~~~~~~

The clock pin is at the north centre. Every clock gate is an instance of
``rfi_clock_gate``, the kit's ICG cell, and synthesis infers no further gates.
There are two kinds. A unit gate is fed from ``clk`` and opens while its unit
may load a register and throughout the core reset. A write gate is fed from
its register-file slice's gated clock and opens exactly on the edges that
write its group of storage flops (`Register file`_). ``test_mode`` opens every
unit gate. A write gate's test enable is ``scan_en`` instead, so it is open
through shift and follows its enable in capture (`Test`_). At LANES = 2 the
RTL has 25 unit gates and 80 write gates, 105 in all, and in general
5 + 2 x LANES + 16 + 40 x LANES.

=================================== ===== =========================================
Instance                            Count Registers
=================================== ===== =========================================
``u_gate_input``                    1     input stage: active configuration, match
                                          stage, bank read stages and backlog (434)
``u_gate_control``                  1     control
``u_gate_reference``                1     reference unit
``u_gate_scale``                    1     scale memory wrapper
``u_gate_output``                   1     output stage
``g_lane_clock[i].u_gate_slice``    2     register-file slice of lane ``i``
``g_lane_clock[i].u_gate_datapath`` 2     datapath of lane ``i``
``g_bank_clock[l].u_gate``          16    logic of bank ``l``
=================================== ===== =========================================

The write gates of slice ``i`` stand under ``u_lane[i].u_slice``.

================================================== ===== ==================================
Instance                                           Count Enable and registers
================================================== ===== ==================================
``g_write_gate[s].g_beat[b].u_sample_gate``        32    ``beat_valid``, ``beat_slot`` = s
                                                         and ``beat_index`` = b: the
                                                         samples of the slice's lines of
                                                         beat b in slot s
``g_write_gate[s].u_coef_gate``                    8     ``coef_write[s]``: the
                                                         coefficients of every row of
                                                         slot s
================================================== ===== ==================================

The slice gate is open on every write, so a write gate below it sees the edge
it needs. Through an idle stretch every gate is closed, the write gates
included, since no beat and no coefficient write comes.

The rest of the input stage, the core reset synchronizer and the core side of
the configuration crossing run on ``clk`` without a gate, and the AHB side on
``hclk``, so an idle block still clocks them and the tree up to the gates.
The input stage's 642 registers split as follows.

============================== ====== ================================ ===========
Register group                 Bits   Loads on                         Clock
============================== ====== ================================ ===========
Port samples, beat index       98     ``in_valid`` and ``ready_q``     ``clk``
Admitted tone and its copies   100    ``admit``                        ``clk``
Beat, discard, ready, take     10     every cycle                      ``clk``
Active configuration           324    ``take`` or the core reset       gated
Match stage                    65     ``beat_first``, ``proceed``      gated
Bank read stages, backlog      45     ``proceed``, a backlog left      gated
============================== ====== ================================ ===========

The input gate's enable is an OR of register outputs alone: ``take_now``,
``take_armed``, ``beat_first``, ``match_valid`` (which covers ``proceed``), a
bank read stage in use, a backlog left, and the core reset. The gate is
therefore open in every cycle in which one of its 434 registers could load. A
commit written while the block idles sets ``take_armed`` in every cycle until
the next in_sym tone, so the gate then stays open. Loading the configuration
one cycle later would move the commit-carrying tone's timing at the ports, so
this is accepted.

The gates stand next to their loads, where the tree builder puts them, and
the input gate is placed like the other unit gates (``CLOCK_GATES_AT_ROOT`` is
0). A write gate's small group lies inside its slice's region, so the write
gates' clock paths part below the slice gate.
A gate's enable comes from registers, so the time by which the gate is
clocked ahead of them is lost from the enable path. In run lanes2-r2, before
the freeze (runs/lanes2_route.rst), gates held at the root lost about 350 ps
on every enable. In run signoff-c46f6b6, also before the freeze, an input-stage
gate clocked about 195 ps ahead of the registers that drive its enable missed
by 120 ps on ``match_valid`` (runs/first_signoff.rst), while ECO 1's gate,
168 ps ahead of its registers, met it (runs/eco1.rst). A write gate is clocked
ahead of its flops by the subtree below it, so the write gates' enable paths
are timed at SS with OCV after the tree and reported as a class. Each SRAM is clocked
by a leaf buffer of its own, fed beside the leaf of the registers that read
and write it, and sized so that the edge at its output and at the SRAM's
clock pin stays within the 60 ps clock-pin limit at every corner.

The project's own clock check reads the input gate's enable path at SS with
5% OCV on the routed netlist (``CLOCK_BRANCH`` in ``checks/checks.mk``,
``u_gate_input.u_cell`` by default). It fails when the ``clk`` register skew,
measured without OCV, exceeds 20 ps at SS or FF.

The port samples and the admitted tone stay on ``clk``, because their loads
need ``in_valid`` in the cycle a beat arrives, and the 280 ps input budget
counts from the mean register clock. In run fx1, before the freeze (RTL of
commit 280cda8), that clock lay about 130 ps after the clock at a gate near
the root, and the path missed by 24.5 ps at sign-off
(runs/repair_settings.rst). A gate for them at leaf level was not tried. In
ECO 1's layout the stage's 208 free registers hang on 54 leaves, so such
gating would take a gate at each of many leaves, where the bench's idle gate
count allows no further gate. Each would also need ``in_valid`` at its
enable ahead of the leaf's clock, and the worst ``in_valid`` path there has
34.3 ps of setup slack at SS (runs/eco1.rst). The saving would be at most the
0.45 mW idle of the stage's free registers and part of their leaves' 0.31 mW
(runs/idle_power.rst).

Standard-cell idle power, clock tree included, must be at most 15% of full
load. It is 6.3% in run rel1 (release 1.0, runs/own_checks_rel1.txt) and 4.5%
in run eco1-d (release 1.1, runs/eco1.rst).

ECO 1
~~~~~

Release 1.0 had 24 unit gates, and the whole input stage ran on ``clk``.
Release 1.1 added ``u_gate_input`` as ECO 1 on release 1.0's routed database.
A patch to a copy of the RTL and the testbench gave the gate and the bench's
idle gate count of 25, and a scripted layout stage hung the 434 registers on
leaf buffers of their own behind an x3 gate and a tree of 39 buffers. In run
eco1-d the ECO saved 1.02 mW idle, and full load rose from 57.20 to 57.65 mW
(runs/eco1.rst). Release 1.2 builds the same gate from the RTL (commit
5183ad0), and the layout flow treats it like every other unit gate. The ECO's
patch and stage are no longer in the repository, and releases 1.0 and 1.1 are
rebuilt at their own commits (:doc:`integration`).

Spare cells
-----------

Release 1.3 adds spare cells to the base layers, so that a later functional
fix can be made as a metal-only change. The RTL, the function, the ports and
pin positions, the outline, the macro placement and the scan and clock plans
are those of release 1.2. A spare module holds 19 cells of the LVT flavour
that the other logic cells use, in two adjacent rows about 4.3 um wide
(2.3 um2).

========================= ======================== =====
Cells                     Masters                  Count
========================= ======================== =====
inv0, inv1, buf0, buf1    INVx2, BUFx2             4
nand0, nand1, nor0, nor1  NAND2x1, NOR2x1          4
and0, or0, xor0           AND2x2, OR2x2, XOR2x1    3
aoi0, oai0, ao0           AOI22x1, OAI22x1, AO22x1 3
dff0, dff1                DFFHQNx1                 2
icg0                      ICGx1                    1
tielo0, tiehi0            TIELOx1, TIEHIx1         2
========================= ======================== =====

The AO22x1 becomes a multiplexer once one input pair is inverted, and the
ICGx1 lets a change gate a small branch. Every spare input, the clock pins and
the clock gate's ENA and SE included, is tied low to the module's TIELOx1. The
TIEHIx1 is left unloaded for a change that needs a 1, and no spare output is
connected. The spares are placed FIXED and are don't-touch, so no repair
resizes, moves or removes them.

The grid is computed at global placement from the core, the macros and the
rows (``flow/spares.tcl``). The band of rows above the bank row (x 2.00 to
486.27 um, y 168.75 to 244.08 um) takes 20 by 4 modules at a pitch of 24.21 by
18.83 um, and the column of rows over the scale memory (x 231.71 to 256.93 um,
y 86.94 to 168.75 um) takes 1 by 5 at 16.36 um. The channels between facing
bank pins and the corners beside the bank row have no rows and get no modules.
Four more modules stand at the centres of the ``u_ahb`` and ``u_config``
cells, found by k-means on their global placement, for 89 modules and 1,691
cells in all. The band's worst point lies about 21.5 um (Manhattan) from the
nearest module centre. The spare check (``make check-spares``) requires every
logic cell within 25 um of a module centre and each module's routed centre
within 3 um of its grid point.

A spare is named ``spare_<module>_<cell>``, for example ``spare_b000_inv0``.
The band's modules are ``b<row><column>``, from ``b000`` (lowest row,
westmost column) to ``b319``, the column's are ``c00`` to ``c04``, and the
other four ``a0`` to ``a3``. A module's tie net is ``spare_<module>_lo``.

To take a spare, a metal-only change cuts the tie at the spare's input pin,
joins the pin to the new net and joins the spare's output to its loads. The
cells and their places, fill included, stay as they are, and the sign-off
judges such a change with its frozen check, which keeps the base layers. The
spare flops are plain flops outside the scan chains, so a flop that a change
takes is not scan-tested. The clock tree does not reach them, and a change
that uses one connects its CLK to the nearest leaf net of the right clock and
must check hold and the clocks again.

Release 2.0
-----------

Release 2.0 is a power and area recovery on new base layers. Its function,
ID, ports, pin positions, outline, macro placement, spare grid and scan and
clock plans are those of release 1.4. It differs from release 1.4 in two
ways, both RTL changes after freeze:

- The count clear of ECO 2 (`ECC counts`_) is in the RTL. Its reason is ECO 2's
  record (runs/eco2.rst). The held count-clear bit is a register of
  ``u_config`` again, part of the held configuration copy and of its
  crossing, and the two new ``hclk`` registers are scan flops.
- The register file's storage is clocked through write gates (`Register
  file`_, `Clocking`_). Its reason is the power record (runs/idle_power.rst).

In the power groups of runs rel12 and rel13 each slice takes about 6.27 mW
of register power and 2.55 mW of gated tree at full load, 17.6 mW of the
57.6 mW standard-cell figure for 7,168 storage flops. Every storage flop was
clocked on each edge on which its slice gate was open, nearly every edge at
full load, and kept its value through a hold multiplexer. With write gates a
storage flop is clocked on about 1.5% of the edges, so nearly all of its
clock-pin power and that of the leaves below the write gates goes, while the
slice gate, the tree down to the 40 write gates of each slice and the gates
themselves stay clocked. We expect each slice to fall from about 8.8 mW to
between 1.5 and 2.5 mW, which puts full-load standard-cell power at about 42
to 44 mW against the target of at most 46.0 mW. Idle power barely moves,
because the slice gates are closed in an idle stretch either way.

The hold multiplexers (7,168 cells of the file's 15,869 write-side cells and
1,305 um2 in run rel13, runs/register_file.rst) go, and 80 write gates and
their decode come in. We expect the file's footprint to fall from 5,118.6 um2
to about 4,200 um2 (target at most 4,700 um2), and the placed cells by about
7,000, with the tree's new leaves below the write gates taken off (target at
least 5,000 fewer than release 1.4's 114,505, spares included). The read
paths, the pipeline and the latency do not change, and the read stays a
single cycle.

These figures are estimates from release 1.4's records. Run rel20, the
release run, measured each slice at about 1.26 mW, full-load standard-cell
power at 41.697 mW, the file's footprint at 4,025.7 um2 and 99,741 placed
cells, 14,764 fewer than release 1.4's (runs/release_2.0.rst). The free
``clk`` registers needed buffers of their own ahead of the tree to keep idle
power at 2.384 mW, because the deeper gated branches had made the tree pad
them cluster by cluster.
