Amrum-SPF interface
===================

Amrum-SPF takes a stream of payload beats on its west edge, eight byte lanes a
cycle, and returns one 64-bit record on its east edge for every sub-pattern
that matches exactly. A register port on the south edge loads the tables and
fragments, enables the stream and reads the candidate counters. This document
gives what you see at the ports and registers. The internal design is in the
Amrum-SPF specification.

The block has one parameter, ``GROUPS`` (match groups per table row, 16 to 32,
default 32). Where a figure below depends on it, it is given for the default.

Two versions of the block exist. Version 2 adds the STALL_CYCLES register,
which counts the cycles in which the stream waited for ``in_ready``, and reads
0x02 in the version field of ID. The ports and every other register behave the
same in both versions. The Since column of the register map gives the version
that introduced each register, and text that applies to version 2 alone is
marked (version 2).


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 12 54

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Description
   * - ``clk_core``
     - 1
     - in
     - south
     -
     - Core clock, 0.909 ns (1.1 GHz), at most 1.25 ns (a quarter of the
       ``clk_reg`` period)
   * - ``rst_core_n``
     - 1
     - in
     - south
     - async
     - Core reset, active low, may change at any time; asserted and
       released through synchronizers, low for at least 15 ns
   * - ``clk_reg``
     - 1
     - in
     - south
     -
     - Register port clock, 5.0 ns (200 MHz), asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - 1
     - in
     - south
     - async
     - Register port reset, active low, like ``rst_core_n``
   * - ``in_valid``
     - 1
     - in
     - west
     - ``clk_core``
     - Beat valid
   * - ``in_ready``
     - 1
     - out
     - west
     - ``clk_core``
     - Beat accepted when high together with ``in_valid``
   * - ``in_data``
     - 64
     - in
     - west
     - ``clk_core``
     - Payload, byte of lane i on bits 8i+7..8i
   * - ``in_be``
     - 8
     - in
     - west
     - ``clk_core``
     - Bit i set when lane i holds a byte
   * - ``in_sop``
     - 1
     - in
     - west
     - ``clk_core``
     - First beat of a scan unit
   * - ``in_eop``
     - 1
     - in
     - west
     - ``clk_core``
     - Last beat of a scan unit
   * - ``in_ctx``
     - 12
     - in
     - west
     - ``clk_core``
     - Context of the unit, taken from the beat with ``in_sop``
   * - ``hit_valid``
     - 1
     - out
     - east
     - ``clk_core``
     - Record valid
   * - ``hit_ready``
     - 1
     - in
     - east
     - ``clk_core``
     - Record taken when high together with ``hit_valid``
   * - ``hit_data``
     - 64
     - out
     - east
     - ``clk_core``
     - Hit record
   * - ``reg_req``
     - 1
     - in
     - south
     - ``clk_reg``
     - Request, held until ``reg_ack``
   * - ``reg_we``
     - 1
     - in
     - south
     - ``clk_reg``
     - Write when high, read when low
   * - ``reg_addr``
     - 8
     - in
     - south
     - ``clk_reg``
     - Word address
   * - ``reg_wdata``
     - 32
     - in
     - south
     - ``clk_reg``
     - Write data
   * - ``reg_ack``
     - 1
     - out
     - south
     - ``clk_reg``
     - One-cycle acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - south
     - ``clk_reg``
     - Read data, valid in the ``reg_ack`` cycle, 0 for writes
   * - ``scan_en``
     - 1
     - in
     - south
     - static
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - 1
     - in
     - south
     - static
     - Test mode, bypasses every reset synchronizer, 0 in functional use
   * - ``scan_in``
     - 8
     - in
     - south
     - shift
     - Scan chain inputs (chain 7 on ``clk_reg``, the others on
       ``clk_core``). Every stage inverts.
   * - ``scan_out``
     - 8
     - out
     - south
     - shift
     - Scan chain outputs

``in_ready``, ``hit_valid``, ``hit_data``, ``reg_ack`` and ``reg_rdata`` come
from registers. ``in_ready`` and ``hit_valid`` are each gated by the
synchronizer of ``rst_core_n``, and ``reg_ack`` by the synchronizer of
``rst_reg_n``, so no transfer completes while the reset of its domain is in
effect. The core logic takes its reset from the same synchronizer, so the
gates and the logic go into and out of reset at the same edge, whatever the
phase of the pin. The
synchronizers change only on an edge of their clock, so these outputs change
only after a rising edge of their clock, as any other registered output,
however the reset pins move.

The port timing is given at the slow corner, relative to the mean arrival of
the port's clock at the block's registers. The minimum delay is 0 for every
port.

===================================  ==================  ===================
Ports                                Input delay (ns)    Output delay (ns)
===================================  ==================  ===================
``in_*``                             0.360               0.400
``hit_*``                            0.480               0.480
``reg_*``                            2.0                 2.0
``scan_in``, ``scan_out`` 0 to 6     0.454               0.454
``scan_in``, ``scan_out`` 7          2.5                 2.5
every port in scan shift             3.0                 3.0
===================================  ==================  ===================

In scan shift both clocks run at 10 ns. In functional mode each scan port is
timed against its chain's clock at half a period. ``rst_core_n`` and
``rst_reg_n`` are bounded by a maximum delay of 0.909 ns to their
synchronizers.


Stream input
------------

A beat is accepted on a rising edge of ``clk_core`` on which ``in_valid`` and
``in_ready`` are both high. ``in_valid`` may rise and fall freely. A beat
offered while ``in_ready`` is low waits, and its signals must stay stable
until it is accepted.

Scan units
~~~~~~~~~~

A beat with ``in_sop`` opens a scan unit. Its context is that beat's
``in_ctx``, and lane 0 of that beat has byte offset 0. A beat with ``in_eop``
closes the unit after that beat, and a beat with both is a unit of one beat.
``in_ctx`` of the other beats is ignored.

Lane i of a beat is present when ``in_be[i]`` is 1. Every pattern of ``in_be``
is legal, including all zeros and holes in the middle of a beat. Offsets count
lanes, not present bytes. Lane i of the n-th beat of a unit (n from 0) has
offset 8n + i whether or not it is present. Offsets are 32 bits wide and wrap.

Windows and candidates
~~~~~~~~~~~~~~~~~~~~~~

Each present lane j of a beat ends one window (window j). The window's eight
positions p = 0 (oldest) to 7 (lane j itself) hold the bytes at unit lane
positions 8n + j - 7 + p. A position is absent when it lies before the unit's
first lane or on a lane whose ``in_be`` bit was 0. A lane that is not present
ends no window.

The prefilter table has 256 rows, one per byte value. Row r holds one bit
T[r][p][g] for every position p and group g. The pair (window j, group g) is a
candidate when every position p of the window is absent or has T[byte at
p][p][g] = 1. Absent positions pass, which lets a sub-pattern shorter than
eight bytes be found at the start of a unit.

A table write (ROW_CMD op 0) makes every position that comes from an earlier
beat pass the prefilter. After a table write, the windows of the next beat of
a unit are therefore filtered on that beat's own lanes only. The earlier bytes
are still present for the exact check below.

Exact check
~~~~~~~~~~~

Group g has 16 members. Member b*8 + k (bank b = 0 or 1, k = 0 to 7) is
fragment row g*8 + k of bank b. For every candidate, all 16 members are
checked against the window. A member hits when its valid bit is 1 and, for
every position i whose mask bit is 1, position i is present and its byte
equals prefix byte i. The row layout is given in the Amrum-SPF specification,
section Memories.

Each hit gives one record.

===========  =========================================================
Bits         Field
===========  =========================================================
63:52        Context of the unit
51:36        Sub-pattern index of the member
35:32        0
31:0         Offset of the window's last byte (lane j)
===========  =========================================================

Record order
~~~~~~~~~~~~

Records leave in exactly this order: by beat in stream order, then window 0 to
7, then group ascending, then k ascending, and for the same k bank 0 before
bank 1. The order does not depend on timing. There is no record at the end of
a unit.


Hit output
----------

A record is taken on a rising edge of ``clk_core`` on which ``hit_valid`` and
``hit_ready`` are both high. While ``hit_ready`` is low, ``hit_valid`` and
``hit_data`` hold. ``hit_ready`` may be low for any time, in which case the
block stops checking candidates and, when its candidate queue is full, drops
``in_ready``. No record is lost.

Throughput
----------

The input accepts one beat every cycle (64 bits at 1.1 GHz, 70.4 Gb/s) while
candidates average at most one every eight cycles and records average at most
one a cycle with ``hit_ready`` high. Every candidate occupies both verify
engines for exactly eight cycles, unless they wait for room in the hit queue.
Beats without candidates pass at full rate while the engines are busy, as long
as the candidate queue has room. Above these rates ``in_ready`` falls. The
sustained figure that the testbench measures (``scan_bytes_per_cycle``,
payload bytes accepted per cycle over the measured window) must be at least
7.9. In version 2, STALL_CYCLES counts the cycles that ``in_ready`` held a beat
back.

While CTRL.ENABLE is 0, ``in_ready`` is low. Beats already accepted are
processed, and an open unit stays open.


Register port
-------------

Protocol
~~~~~~~~

You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and hold
all four stable until ``reg_ack`` has been high for one ``clk_reg`` cycle. For
a read, ``reg_rdata`` is valid in the ``reg_ack`` cycle. For a write it is 0
in that cycle. You may lower ``reg_req`` in the cycle after ``reg_ack``, or
keep it high with the next access on the other signals, which then starts as a
new request (back to back). Accesses are carried out one at a time, in the
order they are given.

The request crosses into ``clk_core`` through a four-phase handshake, and its
latency depends on the phase of the two clocks. Your driver must wait for
``reg_ack`` and never count cycles. A write to ROW_CMD is acknowledged only
after its row operation has completed, so the next access sees its result.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Addresses not listed read 0 and ignore writes,
and so do register bits not listed. No register has a side effect on read.
In version 1, address 0x09 is unused in this way.

.. list-table::
   :header-rows: 1
   :widths: 10 22 9 16 8 35

   * - Address
     - Name
     - Access
     - Reset
     - Since
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5350_0120 (version 1), 0x5350_0220 (version 2)
     - 1
     - [31:16] 0x5350, [15:8] version, [7:0] ``GROUPS``
   * - 0x01
     - CTRL
     - RW
     - 0x0
     - 1
     - [0] ENABLE, the stream is accepted
   * - 0x02
     - STATUS
     - RO, W1C
     - 0x1
     - 1
     - [0] IDLE (RO), [1] FLOOD, [2] PROTOCOL_ERROR, [3] CMD_ERROR (all three
       W1C)
   * - 0x03
     - FLOOD_LIMIT
     - RW
     - 0xFFFF_FFFF
     - 1
     - Candidate count above which FLOOD is set
   * - 0x04
     - UNIT_CANDIDATES
     - RO
     - 0x0
     - 1
     - Candidates of the open unit, 0 when no unit is open
   * - 0x05
     - LAST_UNIT_CANDIDATES
     - RO
     - 0x0
     - 1
     - Candidates of the last closed unit
   * - 0x06
     - MAX_UNIT_CANDIDATES
     - RW
     - 0x0
     - 1
     - Largest running count of any unit since the register was last written
   * - 0x07
     - FLOOD_CONTEXT
     - RO
     - 0x0
     - 1
     - [11:0] context of the unit that last set FLOOD
   * - 0x08
     - ROW_CMD
     - WO
     - none
     - 1
     - [7:0] row, [10:8] select, [13:12] op. Reads 0.
   * - 0x09
     - STALL_CYCLES
     - RW
     - 0x0
     - 2
     - ``clk_core`` cycles in which a beat waited while CTRL.ENABLE was set
   * - 0x10 to 0x17
     - ROW_DATA
     - RW
     - none (unknown)
     - 1
     - Write staging, word 0 to 7
   * - 0x18 to 0x1F
     - ROW_RESULT
     - RO
     - 0x0
     - 1
     - Row returned by the last read command, word 0 to 7

The ID reset values are given for ``GROUPS`` = 32. At 16 they are
0x5350_0110 and 0x5350_0210.

STATUS.IDLE reads 1 when no beat, candidate or record is inside the block,
``hit_valid`` is low and the candidate counters have taken every count. It
rises a few cycles after the last record has left. FLOOD, PROTOCOL_ERROR and
CMD_ERROR stay set until you write a 1 to their bit. Writing 0 leaves a bit
unchanged, and bit 0 ignores writes.

Row commands
~~~~~~~~~~~~

You load a row by writing its words into ROW_DATA and then writing ROW_CMD. A
write command takes all eight staging words. The staging has no reset, and
after power-up you must write every word that the command uses before the
first write command. You read a row by writing ROW_CMD with a read op and then
reading ROW_RESULT.

======  ===================  ===========================  ==========================
Op      Command              Select                       Target
======  ===================  ===========================  ==========================
0       table write          ignored                      row of all eight lanes
1       table read           lane 0 to 7                  row of that lane
2       fragment write       bank 0 or 1                  row of that bank
3       fragment read        bank 0 or 1                  row of that bank
======  ===================  ===========================  ==========================

A command runs only while CTRL.ENABLE is 0 and STATUS.IDLE is 1. Otherwise it
is ignored and sets STATUS.CMD_ERROR. A fragment command with a select of 2 to
7 is also ignored and sets CMD_ERROR.

The words have these layouts, in ROW_DATA for a write and in ROW_RESULT for a
read.

* Table rows: word p is position p's match vector, with bit g for group g.
  Bits at and above ``GROUPS`` read 0 and are ignored on write. The eight table
  copies are always written together and hold the same rows. A read of any
  lane returns the same row.
* Fragment rows: words 0 to 3 hold row bits 127..0, with word 0 holding bits
  31..0. Words 4 to 7 are ignored on write and read 0 in ROW_RESULT after a
  fragment read.

A read of ROW_DATA returns the staging word as written. At ``GROUPS`` = 16,
bits 31..16 of words 4 to 7 read 0.

ROW_RESULT holds the row from the completion of a read command until CTRL is
written with ENABLE set, until the next row command that runs (an ignored
command leaves it), or until a core reset.
Outside that window every word of ROW_RESULT reads 0, because scanning
reloads the capture registers that hold the row and the value would otherwise
come from rows chosen by payload bytes. Read ROW_RESULT before you set
CTRL.ENABLE again.

To build a table row for a group, set bit g of word p in row r when byte value
r at position p is accepted by some member of group g. A position outside a
member's byte mask must set its group's bit at that position in all 256 rows,
or the member is never found.

Candidate counts and FLOOD
~~~~~~~~~~~~~~~~~~~~~~~~~~

The candidates of a beat are its candidate (window, group) pairs, from 0 to 8
x ``GROUPS``. Every accepted beat of a unit is counted in stream order,
including beats without candidates, so ``in_sop`` and ``in_eop`` bound the
units even when no candidate marks them. A unit without candidates sets
LAST_UNIT_CANDIDATES to 0, and two units of the same context are never
counted as one.

* UNIT_CANDIDATES adds the candidates of every beat of the open unit.
* A beat with ``in_sop`` while a unit is open moves the old unit's count to
  LAST_UNIT_CANDIDATES before it counts its own candidates for the new unit.
* The beat with ``in_eop`` moves the count, including its own candidates, to
  LAST_UNIT_CANDIDATES, and UNIT_CANDIDATES returns to 0.
* MAX_UNIT_CANDIDATES takes the running count whenever that is larger.
* All three saturate at 0xFFFF_FFFF.
* FLOOD is set, and FLOOD_CONTEXT takes the unit's context, in the update in
  which the running count becomes greater than FLOOD_LIMIT. A unit sets FLOOD
  at most once. At the reset value of FLOOD_LIMIT, FLOOD is never set.
* After a FLOOD_LIMIT write, the next update of a unit that has not set FLOOD
  sets it when the running count is then above the limit, even for a beat
  without candidates.

The counters are updated a few cycles after the beat is accepted. They are
exact when STATUS.IDLE reads 1, and you should read them then.

Stall count (version 2)
~~~~~~~~~~~~~~~~~~~~~~~

STALL_CYCLES adds one for every ``clk_core`` cycle in which ``in_valid`` is
high, ``in_ready`` is low and CTRL.ENABLE is set. These are the cycles that
backpressure costs the stream. A beat that waits while ENABLE is 0 is not
counted. The count saturates at 0xFFFF_FFFF. A write sets the value, and
counting continues from it. ``rst_core_n`` clears the count, and ``rst_reg_n``
leaves it.

Each waiting cycle is added three cycles after it is seen at the ports. A
read while beats are held back therefore returns the count as it stood a few
cycles before the read was taken, which happens between the rise of
``reg_req`` and ``reg_ack``. The count is exact when STATUS.IDLE reads 1, like
the candidate counts, and you should read it then. To measure one period,
write 0 at idle, run the traffic and read the register at the next idle.


Requests that meet
------------------

The table gives the outcome wherever two requests meet on one register, memory
or unit.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Row command while the stream is enabled or the block is not idle
     - Ignored, CMD_ERROR is set. A row command and scanning never overlap.
   * - Two row commands
     - Carried out in the order you write them, one after the other, because
       the port acknowledges a ROW_CMD write only when its row operation has
       completed.
   * - Table write and fragment write
     - The order is free, because the memories are independent.
   * - ROW_DATA writes while scanning
     - Allowed, they change only the staging.
   * - CTRL, FLOOD_LIMIT or MAX_UNIT_CANDIDATES written while scanning
     - Allowed. A FLOOD_LIMIT write applies from the next count update.
   * - STATUS write of 1 to a flag that is set in the same cycle
     - The flag stays set.
   * - MAX_UNIT_CANDIDATES write and a count update in the same cycle
     - The write wins. Updates resume with the next beat.
   * - STALL_CYCLES write and a counted cycle in the same cycle (version 2)
     - The write wins, and that cycle is not added. Counting resumes in the
       next cycle, so the register holds the written value plus every cycle
       counted after the write.
   * - STALL_CYCLES read while cycles are counted (version 2)
     - Allowed. The value lags the ports as given under Stall count, and is
       exact at idle.
   * - Table write while a unit is open
     - Allowed, the unit stays open. The next beat's windows are filtered on
       its own lanes only. A table write can add candidates but never removes
       one.
   * - Fragment write while a unit is open
     - Allowed, later candidates use the new row.
   * - Beat with ``in_sop`` while a unit is open
     - Closes the open unit and opens the new one. The new unit's windows take
       no byte from the old unit.
   * - Beat with no unit open and no ``in_sop``
     - Accepted and dropped at the input, so it never holds STATUS.IDLE at 0.
       It gives no candidate or record, is not counted, and sets
       PROTOCOL_ERROR at the next ``clk_core`` edge.
   * - Bank 0 and bank 1 members hit for the same candidate and k
     - Both records are kept, bank 0 first. The hit port gives one record a
       cycle.
   * - CTRL.ENABLE cleared while beats are inside
     - ``in_ready`` falls, the beats inside finish, the open unit stays open.
   * - CTRL.ENABLE set while a beat waits (version 2)
     - ``in_ready`` rises one cycle after ENABLE when the candidate queue has
       room, so STALL_CYCLES counts exactly one cycle, the one in which
       ENABLE is set and ``in_ready`` is still low. Otherwise it counts every
       cycle until ``in_ready`` rises.
   * - ``rst_core_n`` asserted while cycles are counted (version 2)
     - STALL_CYCLES is cleared at the edge at which the reset takes effect,
       and waiting cycles not yet added are lost. After the release it stays
       0, even while a beat waits, until you set ENABLE again.
   * - Register access while ``rst_core_n`` is asserted
     - An access that the core carried out before the reset took effect can
       still be acknowledged up to the second ``clk_reg`` edge after it (the
       third when the synchronizer samples late). Its read data are from
       before the reset, and a write acknowledged so is cleared by the reset.
       An access that starts after the pin falls gets no ``reg_ack`` while
       the core is in reset and is carried out after the core reset
       releases: a write is applied after the reset, and a read returns the
       value after reset.
   * - Register access while ``rst_reg_n`` is asserted
     - The port ignores ``reg_req`` and keeps ``reg_ack`` low. An access
       that the core had already taken is completed there without an
       acknowledge. You repeat any access that was not acknowledged. A
       repeated read is harmless, because no register has a read side
       effect. A repeated write to STATUS, MAX_UNIT_CANDIDATES or
       STALL_CYCLES (version 2) can clear a flag set, or drop counts made,
       since the first try.


Resets
------

A reset pin may fall and rise at any time. Both edges pass through a
two-stage synchronizer of the pin's clock, so a reset takes effect just
after the second rising edge of that clock after the pin falls (the third,
when the first stage samples the fall late) and ends just after the second
rising edge after the pin rises. The pin is sampled once: the port gates and
the logic behind them take the reset from the same synchronizer, at the same
edge. Transfers on the ports of that domain
complete normally up to and including the edge at which the reset takes
effect, and none completes at a later edge while it is in effect. The logic
of the domain is reset synchronously from the next edge on. ``in_ready``,
``hit_valid`` and ``reg_ack`` therefore change only just after a clock edge.
Hold each pin low for at least 15 ns, three ``clk_reg`` cycles, so that its
own synchronizers and the register port's view of the core reset (a
synchronizer on ``clk_reg``) all see it. A shorter pulse may be missed by
either and leaves the block in an undefined state.

After a reset ends, the first access you offer in the next cycle (a beat or a
register request) is taken normally. A beat waits for ``in_ready``, which
after ``rst_core_n`` stays low until you set CTRL.ENABLE again.

``rst_core_n`` alone empties every queue and pipeline, withdraws
``hit_valid``, closes the open unit, and returns CTRL, STATUS, FLOOD_LIMIT,
the counters (STALL_CYCLES too, in version 2) and FLOOD_CONTEXT to their reset
values. After it, STATUS reads 0x1 and CTRL.ENABLE is 0, and you must set
ENABLE again. Table and fragment contents and the ROW_DATA staging are kept.

``rst_reg_n`` alone returns the register port to idle with ``reg_ack`` low.
The core is not reset, and scanning continues. In version 2, STALL_CYCLES
keeps its count. The port starts no new request until the core has dropped
the acknowledge of the access it was holding.
These rules need a ``clk_core`` period of at most a quarter of the
``clk_reg`` period (Ports).

``scan_mode`` must be 0 in functional use. When it is 1, each reset pin acts
directly on its domain, bypassing its synchronizers.
