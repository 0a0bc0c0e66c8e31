Albiorix-IFEC specification
===========================

Albiorix-IFEC is the inner-FEC impairment unit of one 200G lane of a 1.6T
Ethernet tester. It sits between the receive DSP and the transmit precoder. On
every cycle of ``clk`` (1.0625 GHz) it accepts one line beat of two extended
Hamming (128,120) codewords with a 3-bit reliability for each bit, corrects
each codeword with a soft-decision Chase decoder, restores RS(544,514) symbol
order in a convolutional deinterleaver, corrupts RS symbols on request,
interleaves back to line order, regenerates the inner parity and can corrupt
the re-encoded bits. A register port on ``reg_clk`` (100 MHz, asynchronous)
holds the injection settings and the event counters.

The block is one flat ASAP7 partition with twelve ``fakeregfile_128x64``
two-port macros. Ports, registers and the register protocol are given in the
interface document (Albiorix-IFEC interface). This text describes revision
1.2, which is laid out from its RTL with the floorplan, pins and power grid
of release 1.0. Revision 1.1 was made from 1.0 by an ECO on its routed
database (Albiorix-IFEC revision 1.1), and 1.2 keeps its register changes and
spare cells.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0
     - 1.1
     - 1.2
   * - ID register
     - 0x1FEC0100
     - 0x1FEC0101
     - 0x1FEC0102
   * - counter registers from ``rst_n`` to the first SNAPSHOT after it
     - undefined
     - zero (Counters)
     - zero
   * - APPLY_CODEWORD after an ``rst_n`` that falls just after a transfer
       completes
     - can read zero until the resend completes
     - as 1.0
     - the target or the previous value (Albiorix-IFEC interface, Requests that meet)
   * - BIST fail mask and BIST_STATUS after an ``rst_n`` that falls just
       after ``bist_done``
     - can show done with no failing macro
     - as 1.0
     - the failing macros (Memory BIST)
   * - ``bist_en``
     - held constant in timing
     - as 1.0
     - timed from its pin as a ``clk`` input in func and bist
   * - ``test_mode`` with ``clk`` running
     - older words replayed in traffic
     - as 1.0
     - changes only with every clock held low
   * - spare cells
     - none
     - spare groups placed by the ECO
     - the same groups, placed after hold repair (Spare cells)
   * - scan chains
     - 1.0 chains
     - 1.0 chains, chain 2 one flop longer
     - stitched anew (Clocking)

Data path
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Register stages
   * - input register
     - samples ``in_valid``, ``in_marker``, ``in_hard`` and ``in_rel``
     - 1
   * - Chase decoder (two copies)
     - corrects inner codeword 0 and inner codeword 1
     - 10
   * - delay lines
     - entry register, three macros per row, injector registers, exit register
     - 387
   * - encoder and inner mask
     - parity of both inner codewords, inner-code bit errors, output register
     - 1

Latency
~~~~~~~

A beat sampled by the input register at rising edge *k* of ``clk`` leaves on
``out_valid`` and ``out_data`` after rising edge *k* + 398 and is held for one
cycle. The latency is 398 cycles for every bit and every pattern of gaps,
because every register and macro of the path steps on every cycle whether or
not the beat is valid. The limit is 404 cycles.

Size
~~~~

The plan put the block at about 48,000 cells, from about 8,000 flops and two
decoders of about 15,000 cells each, with ``CHASE_PATTERNS`` at 16. At 8
patterns, the lowest allowed value, the synthesized netlist of run_194d9e9
has 71,191 cells and 9,095 um2, and its routed database 81,753 cells
(10,844 um2, taps, fill, decap and macros aside). These measured figures
replace the plan.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Flops and QN inverters
   * - input register
     - 1,604
     - 325
     - 1,601
   * - decoder 0
     - 16,271
     - 2,125
     - 4,188
   * - decoder 1
     - 16,099
     - 2,099
     - 4,133
   * - delay lines
     - 2,145
     - 361
     - 923
   * - injector
     - 24,173
     - 2,836
     - 1,805
   * - output stage
     - 7,675
     - 900
     - 862
   * - register port, counters, BIST and resets
     - 3,224
     - 449
     - 763
   * - all
     - 71,191
     - 9,095
     - 14,275

The decoders are close to the plan. Each is about 8,900 cells of position
search, 4,200 of words carried down its pipeline (almost all flops and QN
inverters), 1,900 of candidate lookup, 600 of correction and 330 of metrics
and compare, so the pattern count moves little of it. The plan's basis does
not name the injector, which is the largest unit. It decides every symbol of
the four rows in one cycle, keeps the 32 cap counts, and prepares each row's
next decisions for every way the current cycle can end, which takes about
9,600 cells in the cap ring, 8,100 in the row decisions and 4,000 in the
random generators. The flops number 9,353 rather than about 8,000, and since
the kit's flop has only an inverted output, 4,922 inverters follow them. The
routed database adds 6,744 hold buffers (4,199 of them at the input register,
whose data inputs have a minimum input delay of 0), 5,263 repair buffers,
1,416 port and scan buffers and 1,694 clock tree cells, and the flow removes
4,555 buffers of the synthesized netlist. The split is made by ``make
report-cells-by-unit`` and is recorded in the run record Size by unit:
run_194d9e9.

Inner code
----------

An inner codeword is a 128-bit vector *c*. Bits c[119:0] are the message,
c[126:120] the Hamming parity and c[127] the overall parity. Each position
*i* below 127 has a 7-bit column h(i) of the parity-check matrix:

* for a message position *i* (0 to 119), h(i) is the *i*-th smallest 7-bit
  value with at least two bits set, counting from zero (h(0) = 3, h(1) = 5,
  h(2) = 6, h(3) = 7, h(4) = 9, and h(119) = 127);
* for a parity position 120 + *j* (*j* from 0 to 6), h(120 + *j*) = 2^j.

The encoder sets c[126:120] to the XOR of h(i) over every message bit that is
one, and c[127] to the XOR of c[126:0]. For a received word *r* the syndrome
*s* is the XOR of h(i) over every set bit r[i] with *i* below 127, and the
parity *q* is the XOR of all 128 bits. Every nonzero syndrome names exactly
one position below 127, the one whose column equals it.

Codeword 0 of a line beat is ``in_hard[127:0]`` with ``in_rel[383:0]`` and
codeword 1 is ``in_hard[255:128]`` with ``in_rel[767:384]``. The reliability
of bit *i* of the beat is ``in_rel[3i+2:3i]``, and 0 is the least reliable.

Chase decoder
-------------

The number of test patterns *P* is the parameter ``CHASE_PATTERNS`` (8, 16 or
32), and the decoder flips subsets of the *L* = log2(*P*) least reliable
positions (3, 4 or 5). The design is built with 8 patterns (see Size). Each
codeword of a beat is decoded on its own:

1. The positions are ordered by reliability and then by index, both rising.
   The first *L* of that order are the least reliable positions
   λ(0) to λ(L-1), λ(0) being the least reliable.
2. Test pattern *t* (0 to *P* - 1) flips the set T(t) of positions λ(k) for
   which bit *k* of *t* is one. Pattern 0 flips nothing.
3. The word r XOR T(t) is decoded by hard decision. With syndrome *s* and
   parity *q*:

   * *s* = 0 and *q* = 0: no further flip;
   * *q* = 1: one further flip e(t), at position 127 when *s* = 0 and at the
     position named by *s* otherwise;
   * *s* nonzero and *q* = 0: the candidate is invalid.

4. The candidate's flip set F(t) is T(t) with e(t) added, or removed when
   e(t) is already in T(t). Its metric M(t) is the sum of the reliabilities
   of the positions in F(t).
5. The valid candidate with the smallest metric wins, and of equal metrics the
   smallest *t*. The corrected word is *r* XOR F(t) of the winner.

Patterns 0 and 1 differ in one flip, so one of them has odd parity and gives a
valid candidate. The decoder therefore always has a winner. A valid codeword
is counted as corrected when the winner's F(t) is not empty. It is counted as
uncorrectable when pattern 0 is invalid, that is when hard-decision decoding
of the received word finds a double error (*s* nonzero and *q* = 0), whether
or not the Chase search then corrects it. Beats with ``in_valid`` low are not
counted.
The decoder passes on the 120 corrected message bits of each codeword. Its
parity bits are dropped, since the encoder regenerates them.

RS symbols and branches
-----------------------

The 240 message bits of a beat, codeword 0's c[119:0] in bits [119:0] and
codeword 1's in bits [239:120], form 24 RS symbols of 10 bits, symbol *k* in
bits [10k+9:10k]. Branch *b* (0 to 3) carries symbols 6b to 6b+5, that is
message bits [60b+59:60b]. Within a branch word, symbol *j* (0 to 5) is
bits [10j+9:10j].

An RS codeword is 544 symbols, so three codewords fill exactly 68 beats, and
codewords start at symbol 0, 16 and 8 of beats 0, 22 and 45 of each such
68-beat frame. The receive framer sets ``in_marker[b]`` on the line beat whose
branch *b* word holds symbol 8b, when that symbol is the first symbol of an
RS codeword. Branch 3 never carries a codeword start, so it has no marker.

Delay lines
-----------

The transmitter's interleaver delays branch *b* by 128 *b* beats. The
deinterleaver delays branch *b* by (3 - *b*) x 128 cycles and the interleaver
by *b* x 128 cycles, so every branch is delayed by 384 cycles of macros. Each
branch is one row of three macros in series, and the injector sits at a
different point of each row:

.. list-table::
   :header-rows: 1

   * - Row
     - Column 0
     - Column 1
     - Column 2
     - Injector point
   * - 0
     - deinterleave
     - deinterleave
     - deinterleave
     - after column 2
   * - 1
     - deinterleave
     - deinterleave
     - interleave
     - between columns 1 and 2
   * - 2
     - deinterleave
     - interleave
     - interleave
     - between columns 0 and 1
   * - 3
     - interleave
     - interleave
     - interleave
     - before column 0

A row word is 64 bits: the 60 branch bits in [59:0], the beat's valid flag in
bit 60, ``in_marker[b]`` in bit 61 for rows 0 to 2, and zero elsewhere. The
entry register takes the decoder's output on every cycle. All twelve macros
share one 7-bit address count that advances on every cycle. On every cycle
each macro writes one word at the count and reads the word at the count plus
one, which was written 127 cycles earlier. Its read data is written to the
next macro of the row on the next cycle without a register, so each macro
stage is exactly 128 cycles. Read and write never meet on one address.

At the injector point the word (macro read data, or the entry register in
row 3) is registered in the injector register. On the next cycle the
injector register XOR the injector's mask is written to the next macro, or to
the exit register in row 0. The path from the entry register to the exit
register is 386 cycles in every row, because the injector register adds one
cycle to each row.

Words not written since the last reset or BIST are never used. A fill count of
cycles since the end of the clk-domain reset, held at zero while ``bist_en``
is high, gates the valid flag and marker of every word at the injector points
and at the output. Each row's gate opens at its own point, exactly when the
first word that can have been written after the reset or BIST arrives there.
``out_valid`` is the valid flag of the row 0 word in the exit register after
this gate, and ``out_data`` is zero while it is low.

The input register drops beats while ``bist_en`` is high. A beat is real when
it was sampled after the clk-domain reset ended and ``bist_en`` was low at
every rising edge from the one that sampled it up to the present one. A word
is counted at an injector point, and a beat leaves at the output, exactly when
its beat is still real there.

With the delay lines stepping on every cycle, row *b* at its injector point
holds a word that entered (3 - *b*) x 128 + 1 cycles earlier for rows 0 to 2,
and one cycle earlier for row 3. With continuous valid beats all four rows
present the same RS-order beat. With gaps, row 0 leads and row 3 trails by up
to 384 beats.

Test mode
~~~~~~~~~

While ``test_mode`` is high no macro is written. Every register, the address
count and the fill count still take their next state at each ``clk`` edge,
which in scan capture is a pulse of the capture clock. A macro read at rising
edge *t* returns the word written at the latest edge *t* - 127 - 128 *k*
(*k* = 0, 1, 2 and so on) that sampled ``test_mode`` low. An address that
missed its write therefore returns the word written there 128 or more cycles
earlier.

The rule holds between clk-domain resets and between BIST runs, since a BIST
run writes every address of every macro with its own words. While ``rst_n``
is low every macro writes address 0 and reads address 1, and the count
restarts at zero after the reset, so words written before a reset come back
at other offsets.

RS codeword tracking
--------------------

Each row counts the valid words that pass its injector point after the gate
opens. The word with count *n* (from 0) at row *b* belongs to RS-order beat
*R* = *n* - 128 *b*, and all four rows share this beat numbering. The beat
numbering restarts at every clk-domain reset and every BIST run.

The codeword phase *P* (0 to 67) and a lock flag describe the codeword
alignment. For a word of beat *R* in row *b*, let *u* = (*R* - *P*) mod 68 and
*g* = floor((*R* - *P*) / 68). Symbol *j* of the word has the frame index
*x* = 24 *u* + 6 *b* + *j*, the codeword number N = (3 *g* + floor(*x* / 544))
mod 65536 and the position *x* mod 544. Codeword numbers are compared modulo
65536: *A* is at or after *B* when (*A* - *B*) mod 65536 is below 32768.

Marker rules
~~~~~~~~~~~~

A marker is expected on a row *b* word (rows 0 to 2) when the phase is locked
and *u* equals 0, 45 or 22 for rows 0, 1 and 2. On each cycle the valid words
of rows 0 to 2 are checked against the lock flag and phase held at the start
of the cycle:

* a marker where one is expected is correct;
* no marker where one is expected is a framing error;
* a marker where none is expected, while locked, is a framing error;
* a marker while unlocked locks the phase.

A word with a marker implies the phase (*R* - 0), (*R* - 45) or (*R* - 22)
mod 68 for rows 0, 1 and 2. Each framing error adds one to the framing error
count, so two rows can add two in one cycle. After the checks, when any row
has a marker that locks or disagrees, the phase is taken from the lowest
such row and the lock flag is set. Otherwise, when any row misses a marker,
the lock flag is cleared. The lock flag is cleared by the clk-domain reset and
while the fill count is held by BIST.

The injector corrupts nothing while unlocked, including the word whose marker
locks the phase.

Injector
--------

The injector works on the valid words at the four injector points while the
phase is locked, symbol by symbol. Its settings are the mode (off, random or
burst), the random threshold, the burst start and length, the cap and the
seed. Settings change only by an apply (see Settings transfer), and the
symbols of one codeword always see one set.

Random numbers
~~~~~~~~~~~~~~

Random numbers come from 32-bit xorshift generators. One step maps *x* to
*x* XOR (*x* << 13), then XOR (*x* >> 17), then XOR (*x* << 5), each shift
kept to 32 bits. Generator *i* (0 to 19) is loaded with the seed XOR
*C*\ (*i*), where *C*\ (*i*) = (0x9E3779B9 x (*i* + 1)) mod 2^32, and a load
that would give zero gives *C*\ (*i*) instead, so no generator ever holds
zero. Every generator is loaded with the reset seed (0) when the clk-domain
reset ends.

Row *b* owns generators 4b to 4b+3. Each valid word at the row's point, locked
or not, takes the draw *D*, the 128-bit concatenation of generators 4b+3 down
to 4b (generator 4b in bits [31:0]), and then steps all four. For symbol *j*
the random byte is D[8j+7:8j] and the error value is D[10j+57:10j+48], with
zero replaced by 1, so an error value is never zero.

Symbol hits
~~~~~~~~~~~

A symbol of a locked valid word is a candidate under its settings when the
mode is random and its random byte is at most the threshold, or when the mode
is burst and its position lies in start to start + length - 1. A threshold
of 255 makes every symbol a candidate.

The cap limits the symbols hit in one RS codeword. A ring of 32 counts, one for
each codeword number modulo 32, holds the hits so far. Symbols are taken in
the order they reach the injector, and in one cycle by row and then by symbol,
both rising. A candidate is hit while the count of its codeword, together with
the hits taken before it in the same cycle, is below the cap. A hit symbol is
XORed with its error value and adds one to the injected symbol count.

Every ring count is cleared when the phase is locked or changed. Each valid
locked row 0 word clears the count of codeword N + 2, where N is the codeword
of its symbol 5. No row can reach that codeword before row 0 reaches N + 1,
and the rows span at most 19 codewords, so 32 counts never alias.

Settings transfer
-----------------

Settings are written to shadow registers in the reg_clk domain. Writing the
APPLY register starts a transfer of the applied set to the clk side by a
four-phase request and acknowledge handshake. Each transfer copies the shadow
registers into the applied set when it starts. An apply written while a
transfer is in flight is held and starts its transfer when the handshake is
idle.

The transfer lands when the clk side captures the applied set. If the phase is
locked, the target codeword N(t) is the first RS codeword that starts in a
beat later than the last beat that row 0 has passed. No row has passed any of
its symbols, so the new set covers that codeword in every row:

* a symbol of codeword N(t) or later uses the new set, an earlier one the old
  set;
* each row loads its generators with the new seed before the draw of its first
  word whose symbol 5 belongs to codeword N(t) or later;
* the inner mask takes its new settings, and loads its generators, from the
  output beat that carries that row 0 word.

If the phase is not locked when the transfer lands, or the lock is lost or the
phase changes while a transfer is in flight, every row that has not yet loaded
its generators loads them before the draw of its next valid word, and every
symbol uses the new set.

A landing uses the lock and phase held before its edge and counts the row 0
word registered at that edge as passed. A lock or phase change at that edge
counts as one while the transfer is in flight.

The transfer completes when all four rows have loaded their generators, and
only then is it acknowledged, so a later apply waits until the trailing row
has reached the target codeword. The APPLY_CODEWORD register then holds N(t),
or zero with bit 16 set when the transfer landed unlocked.

After the end of either reset the applied set is sent again by the same
handshake. The reg_clk reset sets the applied set to its defaults, and the
clk reset returns the clk side to the defaults until the applied set arrives.
The resend copies the shadow registers only when an apply is held as it
starts, and that apply is then merged into it. The shadow registers are never
sent without an apply.

Encoder and inner mask
----------------------

The exit register holds the four row words of a line beat. Rows 0 and 1 give
the message of codeword 0 and rows 2 and 3 that of codeword 1. The encoder
regenerates both parity fields, and the inner mask then XORs the 256 line bits
before the output register.

The inner mask owns generators 16 and 17 for codeword 0 and 18 and 19 for
codeword 1. Each valid output beat takes, for each codeword *w*, the draw *E*,
the concatenation of generators 16+2w+1 and 16+2w (the lower one in bits
[31:0]), and then steps both. Draw *d* (0 to 3) gives the position
E[16d+6:16d] and the random byte E[16d+15:16d+8]. When the inner mask is
enabled, draw *d* flips its position in that codeword when *d* is below the
maximum weight (0 to 4, larger values act as 4) and its random byte is at most
the inner threshold. Two draws of one position cancel.

Counters
--------

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - corrected
     - valid inner codewords whose winning candidate flips at least one bit
   * - uncorrectable
     - valid inner codewords in which hard-decision decoding finds a double
       error
   * - injected
     - RS symbols hit by the injector
   * - framing
     - framing errors

The counters are 32 bits wide, wrap and are cleared by the clk-domain reset.
They are read as a snapshot: writing the SNAPSHOT register copies all four at
once into held words, and the write is acknowledged once the copy has landed.
The interface document gives the edge of the copy.

From the clk-domain reset until the first SNAPSHOT after it the four counter
registers read zero. The held words have no reset, since the reg_clk side may
be sampling them when ``rst_n`` falls and a reset edge there would break the
qualified crossing. The clear is applied on the reg_clk side instead. A flag
with no reset is set in every ``reg_clk`` cycle in which the synchronized clk
reset state reads high, and is removed by the edge that acknowledges a
SNAPSHOT. While it is set, the counter reads return zero. ``reg_rst_n`` alone
leaves the flag as it is. It changes the held words only where a SNAPSHOT was
in flight: once its request has risen, the clk side takes the copy although the
write is lost with the reset. The flag starts at the same edge
that stops the acknowledge of clk-side accesses, so no counter read can be
served with the flag changing under it. The interface document gives the
outcome of each request that meets the clear.

Each event enters its count at a fixed edge. The two codewords of the beat
sampled at edge *k* are in the corrected and uncorrectable counts from edge
*k* + 12 on. A hit symbol or a framing error of a row word that is registered
at its injector point at edge *p* is in its count from edge *p* + 2 on. For the
row *b* word of the beat sampled at edge *k*, *p* is *k* + 12 + 128 (3 - *b*).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - ``clk``
     - 941 ps
     - func, bist
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns
     - func, bist
   * - ``scan_clk0`` to ``scan_clk3``
     - ``scan_clk0`` to ``scan_clk3``
     - 4 ns, rising edges at 0, 1, 2 and 3 ns
     - shift
   * - ``scan_clk``
     - ``clk`` and ``reg_clk``
     - 4 ns
     - capture

``rst_n`` resets the clk domain and ``reg_rst_n`` the reg_clk domain. Each is
asserted asynchronously and released through a two-stage reset synchronizer.
Every other register has a synchronous reset or none, because the ASAP7 scan
flops have no asynchronous reset. The input register first samples a beat at
the third rising edge of ``clk`` after ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 4 ``reg_clk`` periods (40 ns)
     - the clk domain: valid flags of the pipeline, address count (held at
       zero), fill count, lock, ring counts, counters, generators, applied
       settings (to defaults until the reload), the BIST sequence,
       ``bist_done`` and ``bist_fail``, but not the BIST fail mask (Memory
       BIST). The counter registers read zero until the next SNAPSHOT
   * - ``reg_rst_n``
     - 4 ``reg_clk`` periods (40 ns)
     - the reg_clk domain: shadow and applied settings, handshakes, the
       register port

Each reset's length lets its own domain's state reach the other domain through
a two-stage synchronizer. A reset of one domain leaves the other running. The
register port does not acknowledge an access to a register that lives on the
clk side while the clk domain is in reset, so no port accepts a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_en``
     - Clocks
   * - func
     - 0
     - 0
     - 0
     - ``clk``, ``reg_clk``
   * - shift
     - 1
     - 1
     - 0
     - ``scan_clk0`` to ``scan_clk3``
   * - capture
     - 1
     - 0
     - 0
     - ``scan_clk``
   * - bist
     - 0
     - 0
     - 1
     - ``clk``, ``reg_clk``

Memory BIST
-----------

While ``bist_en`` is high a BIST controller runs March C- on all twelve
macros in parallel through a multiplexer on every macro input: ascending
write 0, ascending read 0 write 1, ascending read 1 write 0, descending read 0
write 1, descending read 1 write 0, and ascending read 0, with all-zero and
all-one words. ``bist_done`` rises within 1,400 cycles of ``bist_en`` rising,
and ``bist_done`` and ``bist_fail`` hold until ``bist_en`` falls. ``rst_n``
clears both, and with ``bist_en`` high it restarts the test when the reset
ends. ``bist_done`` then rises within 1,400 cycles of the end of the reset.
No data leaves while ``bist_en`` is high, and after it falls the delay lines
refill before valid beats leave again.

The controller collects the failing macros in a fail mask, which the
BIST_STATUS register shows. The mask is cleared when a run starts, at the
first ``clk`` edge after ``rst_n`` and ``bist_en`` are both high, and while
``bist_en`` is low. ``rst_n`` does not clear it, so a register port that takes
the mask as ``rst_n`` falls after ``bist_done`` still gets the failing macros.
The register file takes done and the mask from the controller's own
registers, which clear at the first ``clk`` edge after ``bist_en`` falls, so
no path runs from the ``bist_en`` pin into ``reg_clk``. It takes the mask in
the cycle in which its synchronized done first reads high, and its fail bit
is the OR of the mask. ``bist_en`` is a ``clk`` input, timed from its pin
like the data inputs, and acts only at the last level of logic before each
register that it resets, holds or selects.

Floorplan
---------

The outline, the macro origins and every pin were frozen with the netlist of
run_194d9e9 and are given as fixed values in the floorplan script and the pin
table, so a later netlist moves none of them.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - die
     - 131.76 x 194.4 um (25,614 um2)
   * - core
     - 127.44 x 190.08 um, 2.16 um in from every die edge
   * - macro columns 0, 1 and 2 (x of origin)
     - 69.984, 88.992 and 108.432 um
   * - macro rows 0, 1, 2 and 3 (y of origin)
     - 153.36, 116.64, 71.28 and 34.56 um
   * - macro orientation and halo
     - R0, 2.16 um
   * - pins
     - position, layer and size of each of the 1,405 pins in the pin table

The outline was derived from the synthesized netlist, whose cells, macros and
taps fill 52% of a core 1.5 times as tall as wide. That netlist has
9,094.6 um2 of cells and 3,370.8 um2 of macros. The taps depend on the core,
so a first pass placed them on a trial core and gave 165.5 um2. The core area
is then 12,630.9 / 0.52 = 24,290 um2, and its width sqrt(24,290 / 1.5) =
127.25 um is rounded to 127.44 um (295 steps of 0.432 um, eight sites). The
height 24,290 / 127.44 = 190.60 um is rounded to 190.08 um (88 steps of
2.16 um, eight rows), which also puts the macros' M4 pins on tracks. The
rounding leaves a starting utilization of 52.14%.

Data flows from west to east. The input registers sit along the west edge
beside their pins, followed by decoder 0 in the north half and decoder 1 in
the south half. The macro array takes the east half. Column *c* was placed so
that 12.96 um remain along the east edge for the encoders and output
registers, with a channel of 10.8 um west of each column for the injector
registers and BIST multiplexers, since every macro pin is on its west edge.
Its origin is x = 129.6 - 12.96 - (3 - *c*) x 8.36 - (2 - *c*) x 10.8,
rounded to 0.432 um. Row *r* is placed down from 4.32 um inside the north
core edge, at y = 192.24 - 4.32 - (*r* + 1) x 33.6 - *r* x 4.32, with rows 2
and 3 a further 6.48 um lower so that a 10.8 um gap at the centre holds the
injector control, rounded to 2.16 um. Rows 0 and 1 carry codeword 0 and rows
2 and 3 codeword 1, so every bus runs west to east inside its half.

The pin table was written by its generator from the edge rules below. Each
group of pins is spread evenly over the routing tracks of its span (M4 on the
west and east edges, M5 on the south edge), in the order given, from south to
north or from west to east. The middle and centre are those of the die.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span
     - Order
   * - ``in_hard[255:128]``, ``in_rel[767:384]``
     - west
     - core's south edge to 1 um below the middle
     - from bit 255 down, each hard bit north of its three reliability bits
       (``in_rel[3i+2]``, ``in_rel[3i+1]``, ``in_rel[3i]``, ``in_hard[i]``)
   * - ``in_marker``, ``in_valid``
     - west
     - 1 um either side of the middle
     - ``in_marker[2]``, ``in_valid``, ``in_marker[1]``, ``in_marker[0]``
   * - ``in_hard[127:0]``, ``in_rel[383:0]``
     - west
     - 1 um above the middle to the core's north edge
     - as codeword 1, from bit 127 down
   * - ``out_data[255:128]``
     - east
     - core's south edge to 1 um below the middle
     - from bit 255 down
   * - ``out_valid``
     - east
     - 1 um either side of the middle
     -
   * - ``out_data[127:0]``
     - east
     - 1 um above the middle to the core's north edge
     - from bit 127 down
   * - test pins
     - south
     - core's west edge to 2 um west of the centre
     - ``test_mode``, ``scan_en``, ``scan_clk0`` to ``scan_clk3``,
       ``bist_en``, ``bist_done``, ``bist_fail``, then ``scan_in[c]`` and
       ``scan_out[c]`` for chain 0 to 15
   * - ``clk``, ``rst_n``
     - south
     - 1 um either side of the centre
     - ``clk``, ``rst_n``
   * - register port
     - south
     - 2 um east of the centre to 12.96 um inside the core's east edge (116.64 um)
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_ack``,
       ``reg_addr[0]`` to ``reg_addr[7]``, then ``reg_wdata[i]`` and
       ``reg_rdata[i]`` for bit 0 to 31

Signals route on M1 to M7. M8 and M9 carry only the power mesh.

The floorplan check in CI holds the placed design to the frozen values and
the pin table, and requires that the current netlist fill between 50% and
54% of the frozen core with cells, taps and macros. Below 50% the outline is
at least 4% larger than the 52% of the requirements would make it. Above 54%
the routed design would run out of room: in run_194d9e9 the cells and taps
grew by a factor of 1.19 from the floorplan to the routed database (52.1% to
59.4% of the core), and the same growth from 54% fills 62% of the row area,
which is the target density of global placement. The check also requires
every flop of the placed design to be a scan flop, except the reset
synchronizer stages that the scan swap leaves out.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - input pin to input register
     - 536 ps
     - 941 - 375 (outside) - 30 (uncertainty), less 5% OCV
   * - output register to output pin
     - 491 ps
     - 941 - 420 (outside) - 30, less 5% OCV
   * - register to register
     - about 810 ps
     - 941 - 30, less OCV on clock and data, setup and skew
   * - macro read data to the next macro's write
     - 616 ps
     - 941 - 240 (read, typical view plus 10%) - 55 (setup plus 10%) - 30
   * - crossing between ``clk`` and ``reg_clk``
     - 941 ps
     - one ``clk`` period, held data against its synchronized qualifier

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps (M5 also crossing the macros
and joining their M4 rails) and a mesh on M7, M8 and M9 whose straps follow
the bumps. Each net has 2 um straps on M9 every 16 um, 0.544 um straps on M7
under them, and 2 um straps on M8 every 8 um. VDD and VSS bumps each lie on a
48 um pitch, the two nets offset by 24 um, and each bump feeds its net's M9
straps under a 16 um pad. The static IR limit of 3% at 1.25 times the
workload power is 2.4% (16.8 mV at 0.7 V) at the workload power, since static
drop is linear in current. It is split as 8 mV on M8 and M9 between bumps,
5 mV in vias and M5 to M7, 3 mV on the rails, and 0.8 mV of margin. Power
counts each macro at 1.5 mW, from a copy of the kit's macro view without its
placeholder internal power.

The sign-off sources assume VDD bumps at (12 + 48i, 12 + 48j) um and VSS
bumps at (36 + 48i, 36 + 48j) um from the block's lower left corner. The
block sets no requirement on its alignment with the chip's bump grid. Because
the die is less than three bump pitches wide, some alignments leave a rail
only two bump columns on the die, and the current of the far edge then runs
up to 48 um along M8, which is why M8 has twice the straps of M9. Over every
offset of the bump grid (4 um steps in x and y) the worst drop at the
workload power is 1.77% on VSS and 1.56% on VDD on the release database of
``run_073dc07`` (run ``bump_alignment``), against 2.50% and 2.26% with M8 on
a 16 um pitch on the database of ``run_194d9e9``.

Clocking
~~~~~~~~

``clk`` and ``reg_clk`` each get one clock tree down to the leaf clusters.
Every leaf cluster that holds scan flops is switched by its own clock
multiplexer, which passes the functional tree while ``scan_en`` is low and
the shift clock of the cluster's group while it is high. Where the tree
builder's leaf buffer drives the cluster, the multiplexer feeds that buffer,
so the buffer keeps the load and slew it was sized for. Where a clock gate
drives the flops directly, the multiplexer sits between the gate and the
flops. Functional and capture timing therefore see one tree with a common
path down to the leaf. Clock gates sit above the leaf multiplexers, so shift
bypasses them and capture passes through them.

The macros' clock pins are held out of the tree builder and then take a
buffer each from the nearest ungated branch of ``clk``, ahead of the
multiplexers, so the macros are clocked in func, capture and bist and stand
still in shift. The buffer taps the branch one level above the leaf net,
which clocks the macros about 40 ps ahead of the flops at the slow corner.
Every macro input needs 50 ps of hold, and the reads out of the macros,
not the writes into them, are the macro paths with little setup slack. Capture pulses ``clk`` and ``reg_clk`` as one clock, so the
``reg_clk`` tree is delayed at its root by a chain of buffers to within 20 ps
of the mean arrival of ``clk`` at its flops (slow corner).

Every register that drives an output port, and every reset synchronizer
flop, belongs to a fixed shift group, so that the tester program can strobe
each output at a known shift clock. The registers of an output are those in
the combinational fan-in cone of its port. The registers of a reset are the
flops that it reaches through buffers and inverters alone, which are the two
stages of its synchronizer.

.. list-table::
   :header-rows: 1

   * - Port
     - Registers
     - Shift group
   * - ``out_data[i]``, ``reg_rdata[i]``
     - the output register of bit *i*
     - *i* modulo 4
   * - ``out_valid``, ``reg_ack``
     - the output register
     - 0
   * - ``bist_done``, ``bist_fail``
     - the done and fail registers of the BIST controller
     - 1
   * - ``rst_n``
     - both stages of the clk reset synchronizer
     - 2
   * - ``reg_rst_n``
     - both stages of the reg_clk reset synchronizer
     - 3

Bus bits take their bit index modulo 4 because the pins of a bus are placed
in bit order, so every 48 um tile along an edge holds bits of all four
groups. ``bist_done`` and ``bist_fail`` share a group because their
registers sit side by side in the BIST controller, where one leaf cluster
can take both. A register that drove two ports of different groups would
break the rule. In the placed netlist of run_194d9e9 each port's cone holds
exactly one register and no register is in two cones. The clock tree stage
stops on a register that the rule would give two groups. The rule is held in
``constraints/shift_groups.tcl``, which the clock tree stage, the shift
constraints and the layout checks read. ``doc/shift_groups.csv`` is the
table generated from it (``make shift-group-table``).

The tree builder forms leaf clusters without regard to groups. A cluster
whose fixed registers need more than one group is split into one part for
each group. The part with the most fixed registers keeps the builder's leaf
buffer and the cluster's other flops. Each other part gets a copy of that
buffer with its own multiplexer ahead of it, fed from the same branch of the
functional tree. Where a clock gate drives the cluster, each part gets its
own multiplexer after the gate.

The remaining leaf clusters are assigned to a shift group by location, so
that no group holds more than 35% of the flops in any 48 um tile. The
assignment balances the four groups in every 48 um window whose corners lie
on a 12 um grid, so it does not depend on how the tiles are aligned. The
parts with a fixed group are counted in the windows first. There are 16 scan
chains, four in each group (chain *c* in group *c* / 4), stitched cluster by
cluster in a serpentine of 24 um columns, and no chain crosses groups or
ends on a synchronizer's first stage. Each chain's last flop reaches
``scan_out[c]`` through an AND with ``scan_en`` and a port buffer, and each
``scan_in[c]`` reaches its chain's first flop through a port buffer. Reset
synchronizer flops are not scanned. They share their cluster's multiplexer,
so they are clocked in shift, where ``test_mode`` bypasses them. The four
shift trees run from the south pins to the multiplexers.

In shift, ``scan_en`` holds every scan flop on its scan input, so the D
checks of the scan flops are switched off in the shift constraints, and each
output other than ``scan_out`` is strobed at the shift clock of its port's
fixed group. ``clk`` and ``reg_clk`` are held low in shift, so
the macros and the clock gates above the multiplexers are idle, and the
macros' outputs are held as constants; their fan-out ends only at scan
flops' D pins and at the macros' write data.

Spare cells
-----------

The layout carries spare cells that a later metal-only change can take into
use. They are placed after hold repair, in the row space that the placed
cells leave free, so no placed cell moves, and they are routed with the rest
of the design. Spares are grouped, and every group holds a small set of
cells with its own tie cells, so that one group can serve a typical fix.

Mix
~~~

Fixes in control logic most often add or remove a term of a condition,
invert a polarity, choose between two values or add one bit of state. The
mix covers these with the cells that the design itself is built from. Every
spare is an LVT cell (``_L``), like most of the design, and none is a
``xp`` or ``x1p`` size, which the flow does not use.

.. list-table::
   :header-rows: 1

   * - Cell
     - In each group
     - Use
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - polarity, the complement of a multiplexer select, a driver for a
       longer wire
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - AND and OR terms, or an inverter with one input left on its tie
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - OR and AND terms, or an inverter with one input left on its tie
   * - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - a term added to an enable or a condition; with a NOR2 the AOI21 forms
       an XOR, and with a NAND2 the OAI21 forms an XNOR
   * - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - two-term conditions and bit compares
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - a two-input multiplexer, with one of the group's inverters on the
       select
   * - ``SDFHx1_ASAP7_75t_L``
     - 1, in the groups of the control areas only
     - one bit of state, as the design's own flops
   * - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     - hold every spare input

The kit's Liberty has no MUX2 cell, so the AO22 stands in for it, as in the
leaf clock multiplexers. The inputs of each NAND2 are tied high and every
other input is tied low, so a NAND2 or NOR2 becomes an inverter when one of
its inputs is cut from the tie. Outputs are left open. A group of 13 cells
covers 1.210 um2, and with the flop 14 cells cover 1.575 um2.

Every spare and every spare tie net is dont_touch, so that the repair steps
after placement neither size nor remove them. The flops are dont_touch as well.
That would keep them out of a clock tree built afterwards, but no tree is
built after the spares are placed, and the clock of a flop that is taken
into use is joined to an existing leaf net. The spares are left FIRM, so a
later legalization keeps them where the placement report puts them.

Each spare flop keeps SE and SI on its low tie cell, whether or not it is
taken into use, so it is in none of the 16 scan chains.

Groups
~~~~~~

.. list-table::
   :header-rows: 1

   * - Groups
     - Count
     - Place
   * - grid
     - 48
     - one in each 24 um square of the die grid that holds at least 8 um of
       core in each direction, near its middle, so every 48 um tile holds
       four
   * - tile
     - 3
     - one in each 48 um tile that the grid leaves without a group: the
       three tiles from y = 192 um, which hold the top row of the core
   * - register port
     - 4, with flops
     - ``u_register_file``
   * - event counters
     - 3, with flops
     - ``u_event_counters``
   * - settings receiver
     - 3, with flops
     - ``u_settings_receiver``
   * - injector control
     - 8, with flops
     - the phase lock, the cap ring and the four row trackers of
       ``u_injector``
   * - decoder 0 and decoder 1 select
     - 3 each
     - the candidate selects of ``u_decoder0`` and ``u_decoder1``

The control areas are those whose rules are specified cycle by cycle and
bit by bit, so a fix after tapeout is most likely there: the register map and
its port, the crossings of the settings and counter snapshots, the marker
lock, cap and row numbering of the injector, and the tie-break rule of the
candidate compare. The area of each is found by query on the placed design:
the cells named by its instances and two levels of logic in front of them.
The candidate selects are combinational and lose their names when the
netlist is flattened, so they are found from the pair, finalist and winner
registers that they load. Each area's groups go to the 12 um bins of the
die grid that hold most of its cells, at most one area group to a bin, in
the order of the table.

Every group is placed inside its bin, grid square or tile, cell by cell at
the free site nearest to the group's point, so its cells lie within a few
microns of each other. Tiles follow the shift-group report: 48 um from the
die origin, a cell counted in the tile of its centre. The placement stops if
a tile that has free row space holds no group, and lists a tile without row
space as excused.

Budget
~~~~~~

The spares may take at most 1% of the cell area (taps, fill, decap and
macros aside) at the stage that places them, and the placement stops above
it. The groups above hold 57 x 13 + 18 x 14 = 993 cells, tie cells included,
in 57 x 1.210 + 18 x 1.575 = 97.3 um2, about 0.9% of a cell area near
10,800 um2. The figures of a run, per group and per tile, are in
``build/albiorix_ifec/reports/spares.txt``, and the place of every spare
cell in ``build/albiorix_ifec/reports/spares.csv``.
