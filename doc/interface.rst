Albiorix-IFEC interface
=======================

Albiorix-IFEC is seen from outside through four groups of pins: the data input
from the receive DSP, the data output to the transmit precoder, the register
port and the test pins. Every data pin is synchronous to ``clk``, and every
register pin to ``reg_clk``.

Revision 1.2 differs from revision 1.1 in the points below and keeps its
ports, pins and register map. Revision 1.1 differs from release 1.0 only at
the register port.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0
     - 1.1
     - 1.2
   * - ID (0x00)
     - 0x1FEC0100
     - 0x1FEC0101
     - 0x1FEC0102, with the fields given in the register table
   * - CORRECTED, UNCORRECTABLE, INJECTED, FRAMING (0x10 to 0x13) from
       ``rst_n`` until the first SNAPSHOT after it
     - undefined
     - zero
     - zero
   * - APPLY_CODEWORD after ``rst_n`` just after a transfer completes
     - can read zero until the resend completes
     - as 1.0
     - the target or the previous value (Requests that meet)
   * - BIST_STATUS after ``rst_n`` just after ``bist_done`` rises
     - can show done with no failing macro
     - as 1.0
     - shows the failing macros
   * - ``bist_en``
     - static
     - static
     - a ``clk`` input
   * - ``test_mode``
     - could change with ``clk`` running
     - as 1.0
     - changes only with every clock held low

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Function
   * - ``clk``
     - 1
     - in
     - 
     - south, centre
     - main clock, 1.0625 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - south, centre
     - clk-domain reset, active low
   * - ``in_valid``
     - 1
     - in
     - clk
     - west
     - the beat on ``in_hard`` and ``in_rel`` is valid
   * - ``in_marker``
     - 3
     - in
     - clk
     - west
     - bit b set: the branch b word of this line beat holds symbol 8b, which
       is the first symbol of an RS codeword
   * - ``in_hard``
     - 256
     - in
     - clk
     - west
     - hard bits, inner codeword 0 in [127:0], codeword 1 in [255:128]
   * - ``in_rel``
     - 768
     - in
     - clk
     - west
     - reliability of hard bit i in [3i+2:3i], 0 is the least reliable
   * - ``out_valid``
     - 1
     - out
     - clk
     - east
     - the beat on ``out_data`` is valid
   * - ``out_data``
     - 256
     - out
     - clk
     - east
     - re-encoded line bits, inner codeword 0 in [127:0]; all zero while
       ``out_valid`` is low
   * - ``reg_clk``
     - 1
     - in
     - 
     - south
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - south
     - reg_clk-domain reset, active low
   * - ``reg_req``
     - 1
     - in
     - reg_clk
     - south
     - request
   * - ``reg_we``
     - 1
     - in
     - reg_clk
     - south
     - write when high, read when low
   * - ``reg_addr``
     - 8
     - in
     - reg_clk
     - south
     - word address
   * - ``reg_wdata``
     - 32
     - in
     - reg_clk
     - south
     - write data
   * - ``reg_ack``
     - 1
     - out
     - reg_clk
     - south
     - acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - reg_clk
     - south
     - read data, valid while ``reg_ack`` is high, zero otherwise
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - scan test, bypasses the reset synchronizers and holds macro writes
       off. It changes only with every clock held low
   * - ``scan_en``
     - 1
     - in
     - static per pattern
     - south
     - scan shift
   * - ``scan_clk0`` to ``scan_clk3``
     - 1 each
     - in
     - 
     - south
     - shift clocks of the four shift groups
   * - ``scan_in``
     - 16
     - in
     - scan_clk0 to scan_clk3
     - south
     - chain inputs, chain c in shift group c / 4
   * - ``scan_out``
     - 16
     - out
     - scan_clk0 to scan_clk3
     - south
     - chain outputs, low outside shift mode
   * - ``bist_en``
     - 1
     - in
     - clk
     - south
     - runs the memory BIST while high
   * - ``bist_done``
     - 1
     - out
     - clk
     - south
     - BIST finished, held until ``bist_en`` falls, low outside BIST
   * - ``bist_fail``
     - 1
     - out
     - clk
     - south
     - BIST found a fault, valid with ``bist_done``, low outside BIST

Data ports
----------

A line beat is presented on ``in_hard``, ``in_rel`` and ``in_marker`` with
``in_valid`` high for one cycle, and is accepted at the rising edge. Gaps of
any length and pattern are allowed. The output stream is the input stream
delayed by exactly 398 cycles, with each valid beat decoded, impaired and
re-encoded as the specification describes. ``in_marker`` is read only on
valid beats. While ``out_valid`` is low, ``out_data`` is zero.

The input register first samples a beat at the third rising edge of ``clk``
after ``rst_n`` rises. Beats sampled earlier are dropped, and no valid beat
leaves for 398 cycles after that edge.

Register port
-------------

The register port is synchronous to ``reg_clk``. A transfer starts when
``reg_req`` is high with ``reg_we``, ``reg_addr`` and, for a write,
``reg_wdata``. The requester holds them until a rising edge at which
``reg_ack`` is high, and the transfer completes at that edge. ``reg_ack`` is
high for exactly one cycle per transfer, at the earliest in the cycle after
the request is first seen, so a transfer takes at least two cycles. A read
returns its data on ``reg_rdata`` while ``reg_ack`` is high. ``reg_rdata`` is
zero in every other cycle. The requester may hold ``reg_req`` high to start the
next transfer in the cycle after an acknowledge.

Accesses to the registers marked clk side in the table are not acknowledged
while the clk domain is in reset. They complete after the reset ends, with
the outcome that they would have had after the reset. Every other register
is acknowledged in the cycle after the request, in any state of the clk
domain. Addresses not in the table read as zero and ignore writes.

Registers
~~~~~~~~~

``reg_addr`` is a word address.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Side
     - Bits
     - Reset
   * - 0x00
     - ID
     - read
     - reg
     - [31:16] block code 0x1FEC, [15:8] major revision, [7:0] minor
       revision; 0x1FEC0102 in revision 1.2
     - 
   * - 0x01
     - INJECT_CONTROL
     - read, write
     - reg
     - [1:0] mode (0 off, 1 random, 2 burst, 3 off), [15:8] random threshold
     - 0
   * - 0x02
     - INJECT_BURST
     - read, write
     - reg
     - [9:0] burst start, [25:16] burst length
     - 0
   * - 0x03
     - INJECT_CAP
     - read, write
     - reg
     - [9:0] most symbols hit in one RS codeword
     - 0x3FF
   * - 0x04
     - SEED
     - read, write
     - reg
     - [31:0] seed of every generator
     - 0
   * - 0x05
     - INNER_CONTROL
     - read, write
     - reg
     - [0] inner mask enable, [15:8] inner threshold, [18:16] maximum weight
     - 0
   * - 0x08
     - APPLY
     - write
     - reg
     - any write sends the shadow settings, reads as zero
     - 
   * - 0x09
     - SNAPSHOT
     - write
     - clk
     - any write copies the counters, acknowledged once the copy has landed
     - 
   * - 0x0A
     - STATUS
     - read
     - reg
     - [0] a transfer in flight or held, the resend after either reset
       included, [1] phase locked, [2] clk domain in reset
     - 0
   * - 0x0B
     - APPLY_CODEWORD
     - read
     - reg
     - [15:0] target codeword of the last completed transfer, [16] it landed
       unlocked
     - 0
   * - 0x10
     - CORRECTED
     - read
     - clk
     - snapshot of the corrected codeword count
     - 0 until the first SNAPSHOT after ``rst_n``
   * - 0x11
     - UNCORRECTABLE
     - read
     - clk
     - snapshot of the uncorrectable codeword count
     - 0 until the first SNAPSHOT after ``rst_n``
   * - 0x12
     - INJECTED
     - read
     - clk
     - snapshot of the injected symbol count
     - 0 until the first SNAPSHOT after ``rst_n``
   * - 0x13
     - FRAMING
     - read
     - clk
     - snapshot of the framing error count
     - 0 until the first SNAPSHOT after ``rst_n``
   * - 0x14
     - BIST_STATUS
     - read
     - clk
     - [11:0] failing macros, bit 3 x row + column, [16] done, [17] fail
       (any bit of [11:0] set). All zero while done is low
     - 0

Fields not listed read as zero. The settings registers (0x01 to 0x05) are
shadow registers. Reads return the shadow value, which takes effect only
after an APPLY. The counter registers return the values of the last SNAPSHOT.
From the clk-domain reset until the first SNAPSHOT after it they read zero.
``reg_rst_n`` alone leaves them as they are, except where it cuts off a
SNAPSHOT (see Requests that meet). STATUS bits 1 and 2 pass through
two-stage synchronizers and lag the clk domain by up to three ``reg_clk``
cycles. BIST_STATUS is taken at the ``reg_clk`` edge after the one at which
the synchronizer of ``bist_done`` rises, so it lags ``bist_done`` by up to four
``reg_clk`` cycles. It is cleared in the same way after BIST done clears,
at the first ``clk`` edge after ``bist_en`` falls or when ``rst_n`` is
asserted.

The register port learns of a clk-domain reset through the synchronizer of
STATUS bit 2. The reset is seen at the ``reg_clk`` edge at which that
synchronizer's output rises, the second or third edge after ``rst_n`` falls.
The hold on clk-side accesses starts at that edge and the clear at the next
one, in a cycle in which no counter read can be served, so the port never
serves a counter read while the clear is changing. The held
counter words themselves are not reset, because the register port may be
sampling them when ``rst_n`` falls. The clear is a flag on the reg side that
selects zero for the four counter reads, is set while the reset is seen, and
is removed at the edge that acknowledges a SNAPSHOT.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a settings write while a transfer is in flight
     - the shadow register changes, the transfer in flight is unaffected
   * - APPLY while a transfer is in flight
     - acknowledged at once, held, and started when the handshake is idle with
       the shadow registers of that time. A second held APPLY merges with the
       first
   * - APPLY while the clk domain is in reset
     - acknowledged at once, and merged into the resend after the reset, or
       held behind it when a request was already up as the reset came
   * - SNAPSHOT while counters count
     - all four counters are copied in one clk cycle, so they agree with each
       other at that cycle. The copy holds the counts as they stand after the
       second rising edge of ``clk`` that follows the reg_clk edge at which
       the snapshot request rises, or after the third edge when its
       synchronizer resolves late. The request rises at the first reg_clk
       edge that samples the write with the previous snapshot finished and
       the clk domain out of reset. A snapshot is finished at the second
       ``reg_clk`` edge after its write completes, or the third when a
       synchronizer resolves late. The specification gives the edge at which
       each event enters its count.
   * - any access to a clk-side register during ``rst_n`` low
     - not acknowledged until the clk domain has left reset
   * - a counter read in flight when ``rst_n`` falls
     - acknowledged at or before the edge at which the reset is seen: it
       returns the last snapshot, which no copy can change while the read is
       served. Not yet acknowledged at that edge: it waits for the reset to end
       and returns zero
   * - a SNAPSHOT in flight when ``rst_n`` falls
     - acknowledged at or before the edge at which the reset is seen: the copy
       was taken before the reset, and the counters read zero afterwards until
       the next SNAPSHOT. Otherwise the write waits, the clk side takes the
       copy after the reset ends from the counts since the reset, and the
       acknowledge of that write ends the clear. It is the first SNAPSHOT after
       the reset
   * - a read in the first cycle after ``rst_n`` ends
     - a counter read is acknowledged once the reset is no longer seen, and
       returns zero. ID and the other reg-side registers are served as usual
   * - a SNAPSHOT in flight when ``reg_rst_n`` falls
     - the write is lost and never acknowledged. If its request had risen
       (the first ``reg_clk`` edge that sampled the write), the clk side still
       takes the copy, and the counter reads after the reset return that copy,
       or zero while the clear is set. Otherwise the held words keep the last
       snapshot
   * - a read in the first cycle after ``reg_rst_n`` ends
     - ignored until the reg_clk reset synchronizer has released. A counter
       read then returns the last snapshot, or zero if the clk domain was
       reset after that snapshot
   * - ``rst_n`` and ``reg_rst_n`` together
     - the counters read zero once both resets have ended, until the first
       SNAPSHOT. The clear is set even while the register port is in reset,
       because the synchronizer of STATUS bit 2 has no reset
   * - an access in the first cycle after ``reg_rst_n`` is released
     - ignored until the reg_clk reset synchronizer has released, then
       served as usual
   * - ``reg_rst_n`` alone in mid-traffic
     - settings return to their defaults and are sent to the clk side, which
       applies them from the next target codeword, and the data stream
       continues. A transfer that the clk side has captured completes without
       an acknowledge, and the defaults are captured after it. A request not
       yet captured is withdrawn. APPLY_CODEWORD reads zero until the
       defaults' transfer completes
   * - ``rst_n`` alone in mid-traffic
     - the output stops for 398 cycles, the last applied settings are sent
       again, and the register port keeps serving reg-side registers
   * - ``rst_n`` just after a transfer completes
     - APPLY_CODEWORD takes its target, or keeps the previous value when the
       reset clears the acknowledge before the register port has seen it
   * - ``bist_en`` rises in traffic
     - beats sampled while ``bist_en`` is high are dropped, every beat in the
       lines is lost, ``out_valid`` is low after every edge that samples
       ``bist_en`` high, and the first beat sampled after ``bist_en`` falls
       leaves 398 cycles later
   * - ``test_mode`` or ``scan_en`` changes
     - the tester holds ``clk``, ``reg_clk`` and ``scan_clk0`` to
       ``scan_clk3`` low while it changes
