=================================
Lorne-DRR interface specification
=================================

Lorne-DRR takes voxels and command packets on a 256-bit AXI4-Stream port on the west edge and sends results, status
words and MBIST reports on a 64-bit AXI4-Stream port on the east edge. Everything is synchronous to ``clk`` and there
is one reset, ``rst_n``. The usual AXI4-Stream rules hold at both ports: a transfer happens at a rising edge where
``tvalid`` and ``tready`` are both high, and an offered word stays unchanged until it is transferred, except under
reset. Names, widths and codes are those of the package ``drr_pkg``. The arithmetic that gives a result is in the
Lorne-DRR design specification (section Function).

An input beat is transferred at the west port into a two-entry input buffer, the head and a skid register. It is
accepted when it leaves the head, which its wait rule decides, and only then does it take effect. Beats are accepted
in port order. ``s_axis_tready`` is high whenever the skid register is empty and the port is out of reset, so a beat
that waits at the head holds the port after at most one more beat.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 40

   * - port
     - dir
     - width
     - edge
     - use
   * - ``clk``
     - in
     - 1
     - south, middle
     - the only clock, 888.8 ps in ``func`` and ``mbist``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - south, middle
     - synchronous reset, active low, with the west inputs' budget
   * - ``s_axis_tdata``
     - in
     - 256
     - west
     - input beat, kind in bits [255:252]
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - checked against the expected value, see Input stream
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - low while the skid register holds a beat, and under reset
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - output word, type in bits [63:60]
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - low under reset
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - last word of a packet
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - may be low for any time, rays then stop issuing
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs
   * - ``scan_en``
     - in
     - 1
     - south, middle
     - shift enable, 0 in functional operation and MBIST

There is no other top port. The pin positions and layers are given in the Lorne-DRR integration notes (section
Ports).


Input stream
============

Beat kinds
----------

.. list-table::
   :header-rows: 1
   :widths: 18 10 60

   * - kind
     - [255:252]
     - meaning
   * - ``VOX_FIRST``
     - 0x1
     - first voxel beat of a brick, opens the brick
   * - ``VOX``
     - 0x2
     - any later voxel beat of the brick
   * - ``HEADER``
     - 0x8
     - first beat of a command packet
   * - ``DATA``
     - 0x9
     - data beat of a WRITE packet

A beat of any other kind is dropped and sets ``ERR_KIND``.

Bricks
------

A brick is exactly 8,192 voxel beats, the ``VOX_FIRST`` beat and 8,191 ``VOX`` beats, two beats per column. Columns
come in y-major order (x fastest), column index ``c = {y[5:0], x[5:0]}``, so beats 2c and 2c+1 carry column c. Voxel s
of a column (s = 0 to 4N, the last one being the halo) sits at bits ``12*(s mod 21)+11 : 12*(s mod 21)`` of the
column's beat ``floor(s / 21)``. All other bits, kind apart, are ignored. A brick is closed after its 8,192nd beat and
then counts as completed.

Voxel beats are not packets. Command packets may come between bricks and, as far as the wait rules allow, between the
beats of a brick, where a header closes the brick early (see Errors).

Packets
-------

.. list-table::
   :header-rows: 1
   :widths: 16 60

   * - header bits
     - field
   * - [7:0]
     - opcode
   * - [15:8]
     - count, the number of DATA beats that follow (WRITE only, ignored in other headers)
   * - [31:16]
     - register address (WRITE) or status code (STATUS), ignored in RENDER and MBIST headers
   * - [251:32]
     - ignored

.. list-table::
   :header-rows: 1
   :widths: 14 10 60

   * - opcode
     - value
     - effect
   * - ``OP_WRITE``
     - 0x01
     - DATA beat i writes bits [63:0] into register (address + i) mod 2^16, for i = 0 to count - 1
   * - ``OP_RENDER``
     - 0x02
     - issues the configured rays for the loaded brick
   * - ``OP_MBIST``
     - 0x03
     - runs March C- on every macro and sends the MBIST report
   * - ``OP_STATUS``
     - 0x04
     - sends one status word carrying the request's code

RENDER, MBIST and STATUS packets are a header only. A WRITE with count 0 is a header only. It waits like any WRITE
header and then does nothing. A header with any other opcode is dropped and sets ``ERR_OPCODE``. Bits of a DATA beat
above the register's width, and bits [251:64], are ignored. Voxel beats do not end a WRITE, so DATA beats after a brick
continue a WRITE that was still expecting data.

Expected tlast
--------------

``s_axis_tlast`` is compared with this value on every accepted beat. A mismatch sets ``ERR_LAST`` and the beat is
processed as usual.

.. list-table::
   :header-rows: 1
   :widths: 60 10

   * - beat
     - tlast
   * - HEADER with opcode WRITE and count above 0
     - 0
   * - every other HEADER, including WRITE with count 0 and unknown opcodes
     - 1
   * - DATA beat i of a WRITE of count c
     - 1 if i = c - 1, else 0
   * - beat 8,191 of a brick
     - 1
   * - every other beat (voxel beats, dropped DATA and VOX beats, unknown kinds)
     - 0

Errors
------

Errors are flags, reported in the next status word. They never change the order of processing.

.. list-table::
   :header-rows: 1
   :widths: 6 14 42 38

   * - bit
     - flag
     - raised by
     - what happens to the beat
   * - 0
     - ``ERR_KIND``
     - a beat of an unknown kind
     - dropped
   * - 1
     - ``ERR_OPCODE``
     - a header with an unknown opcode
     - dropped
   * - 2
     - ``ERR_DATA``
     - a DATA beat outside a WRITE
     - dropped
   * - 3
     - ``ERR_VOX``
     - a VOX beat while no brick is open
     - dropped
   * - 4
     - ``ERR_ABORT``
     - a HEADER or ``VOX_FIRST`` while a brick is open
     - the brick is closed early, then the beat is processed
   * - 5
     - ``ERR_FRAME``
     - a HEADER while a WRITE still expects data
     - the WRITE ends, then the header is processed
   * - 6
     - ``ERR_LAST``
     - ``s_axis_tlast`` differs from the expected value
     - processed as usual
   * - 7
     - ``ERR_ADDR``
     - a DATA beat that addresses no register
     - no write, the WRITE goes on with the next address

A brick closed early keeps every column whose second beat was accepted. The other columns keep what the macros held,
and the brick does not count as completed.


Registers
=========

Registers are 64 bits wide on the bus and write-only.

.. list-table::
   :header-rows: 1
   :widths: 18 14 50 8

   * - address
     - name
     - fields
     - reset
   * - 0x0000
     - ``GRID``
     - [7:0] nu - 1, [15:8] nv - 1
     - 0
   * - 0x0001
     - ``WZ``
     - [7:0] z weight wz, unsigned 8-bit fraction
     - 0
   * - 0x0002
     - ``SPACING``
     - [15:0] sx, [31:16] sy, [47:32] dz, unsigned Q4.12 mm
     - 0
   * - 0x0010, 0x0011, 0x0012
     - ``X0``, ``XU``, ``XV``
     - [27:0] signed Q8.20
     - 0
   * - 0x0013, 0x0014, 0x0015
     - ``Y0``, ``YU``, ``YV``
     - [27:0] signed Q8.20
     - 0
   * - 0x0016, 0x0017, 0x0018
     - ``DX0``, ``DXU``, ``DXV``
     - [21:0] signed Q2.20
     - 0
   * - 0x0019, 0x001A, 0x001B
     - ``DY0``, ``DYU``, ``DYV``
     - [21:0] signed Q2.20
     - 0
   * - 0x0020 to 0x003F
     - ``TABLE``
     - [15:0] unsigned. Address bits [4:0] are ``{segment[3:0], select}``, select 0 for the base and 1 for the slope
     - 0

Every other address is unmapped and a DATA beat to it sets ``ERR_ADDR``. After reset the grid is 1 x 1.


Commands
========

RENDER issues ``nu * nv`` rays, v = 0 to nv - 1 outer and u = 0 to nu - 1 inner, with tag ``{v[7:0], u[7:0]}``, and
each gives one result word. Every ray of a render uses the registers, table and brick in force when its RENDER header
was accepted. With credits available the rays issue exactly four cycles apart. The host keeps ``|dx|`` and ``|dy|``
at most 4096 on every ray. A ray whose ``|dx|`` or ``|dy|`` is above 4096 (-8192 included) gets a result word with
the steep flag set (ECO 1, see Output words), and its scaled sum is not specified.

MBIST tests every word and bit of every macro and sends one report. Afterwards every macro holds zeros.

STATUS sends one status word (see Status word).


Output words
============

Every word carries its type in bits [63:60]. Bits not listed are 0.

.. list-table::
   :header-rows: 1
   :widths: 22 8 48 10

   * - type
     - value
     - fields
     - tlast
   * - ``OUT_RESULT``
     - 1
     - [59:44] tag, [32] steep flag (ECO 1), [31:0] scaled sum
     - 1
   * - ``OUT_STATUS``
     - 2
     - [59:44] code, [39:32] error flags, [27:24] state, [23:16] bricks completed mod 256, [15:0] rays issued mod
       2^16
     - 1
   * - ``OUT_MBIST_SUMMARY``
     - 3
     - [59:52] number of failing macros, [51:48] N
     - 0
   * - ``OUT_MBIST_SLAB``
     - 4
     - [59:56] slab index k, [15:0] fail flags, bit 4b + m for macro m of bank b
     - 1 for k = N - 1

The steep flag of a result word (ECO 1) is 1 exactly when the ray's slope ``dx`` or ``dy`` is above 4096 or below
-4096. The slopes are those that the ray setup gives the ray of pixel (u, v), in signed Q2.12 (14 bits)::

    dx = (DX0 + u * DXU + v * DXV mod 2^22)[21:8]
    dy = (DY0 + u * DYU + v * DYV mod 2^22)[21:8]

The low eight bits of the Q2.20 sum are dropped (floor) and the sum wraps, so the flag follows the 14-bit slope and
not the register value. For example DX0 = 0x100001 gives dx = 4096 and no flag, DX0 = 0x2FFFFF gives dx = -4097 and
the flag, and DX0 = 0x200000 gives dx = -8192 and the flag.

.. list-table::
   :header-rows: 1
   :widths: 30 12

   * - dx or dy (the other within range)
     - flag
   * - -8192 to -4097
     - 1
   * - -4096 to 4096
     - 0
   * - 4097 to 8191
     - 1

The flag belongs to the ray of the word's tag, whatever waits or stalls come between issue and output. Bits [43:33]
of a result word are 0, and the scaled sum of a flagged ray is not specified. No other word changes: status words,
MBIST reports, wait rules, latency and throughput are those of release 1.2. The netlist of release 1.2, which is
before ECO 1, sends bit 32 as 0 on every result word, so a host that must know whether the flag exists takes the
revision from the part's documentation, not from the block.

Status word
-----------

Its payload is the state in the cycle that ends at the header's acceptance edge, so a ray issued at that edge is not yet
counted. Error flag ``ERR_x`` is bit 32 + x. The flags are sticky since the previous status word and are cleared by the
word that reports them. A status word reports the errors of every beat from the previous STATUS header (inclusive) up to
its own header (exclusive), or since reset for the first one. Errors raised by the STATUS header itself (``ERR_ABORT``,
``ERR_FRAME``, ``ERR_LAST``) therefore go into the next word.

.. list-table::
   :header-rows: 1
   :widths: 8 20 60

   * - bit
     - state
     - set when, in the payload's cycle
   * - 27
     - ``mbist_busy``
     - MBIST is busy (see Wait rules)
   * - 26
     - ``render_active``
     - an accepted render has rays left to issue
   * - 25
     - ``brick_open``
     - a brick is open. A STATUS header closes an open brick before its payload is taken, so this bit reads 0
   * - 24
     - ``rays_in_flight``
     - an issued ray has not yet been counted as passed (see Drained)

Bricks completed counts bricks whose 8,192nd beat was accepted before the header. Rays issued counts rays that had
issued before the acceptance edge. Both count from reset.

MBIST report
------------

The report is one packet of N + 1 words: the summary word, then one ``OUT_MBIST_SLAB`` word per slab in order k = 0
to N - 1, ``tlast`` on the last. The number of failing macros is the count of set fail flags over all slabs, 0 to
128.

Output order
------------

Results leave in issue order. The next word is chosen only when no word is being offered. A status word waits at the
east end from N edges after its header's acceptance, and a report from 3N + 10,257 edges after its start's
acceptance. A word can be offered in the cycle after the previous word's transfer. A waiting status word goes
first, then a waiting MBIST report, whose words then follow each other with no other word between them, then the next
result. A status word or report can therefore overtake results still in the FIFO, and the order between the three
kinds is free for the host. At most one status word and one report are outstanding at a time.


Wait rules
==========

The wait rules apply to the beat at the head of the input buffer, and every beat behind it waits too. The rules use
these states:

- Drained. No accepted render has rays left to issue, and every issued ray has passed the path scale and been counted
  at the west end, N + 1 edges after its result entered the FIFO.
- MBIST busy. From the acceptance of an MBIST start for N + 10,257 edges, which covers its last macro operation in
  every slab.
- Load writes finished. Every column word of every accepted voxel beat has been written in every slab.
- Sent. The status word, or the report's last word, has been transferred at the east port and the indication has
  come back to the west end.

Each state changes at an edge, and a beat that waits for it can be accepted at the next edge. Drained: see above.
Load writes finished: N + 4 edges after the acceptance of the last column's second beat. MBIST busy: see above. Sent:
N + 1 edges after the transfer of the status word or of the report's last word.

.. list-table::
   :header-rows: 1
   :widths: 22 65

   * - beat at the head
     - accepted when
   * - ``VOX_FIRST``
     - drained and not MBIST busy
   * - ``VOX``
     - not MBIST busy, whether or not a brick is open
   * - DATA
     - at once
   * - HEADER WRITE
     - drained. Its DATA beats are then taken as they come
   * - HEADER RENDER
     - not MBIST busy, no brick open, load writes finished, and the previous render has issued all its rays
   * - HEADER MBIST
     - drained, not MBIST busy, the previous report sent, no brick open and load writes finished
   * - HEADER STATUS
     - the previous status word sent
   * - HEADER with an unknown opcode, beat of an unknown kind
     - at once

A HEADER or ``VOX_FIRST`` that finds a brick open closes it, and sets ``ERR_ABORT``, as soon as it reaches the head of
the buffer, and a HEADER that finds a WRITE expecting data ends it there (``ERR_FRAME``). The closing takes one cycle at
the head, and the beat's own rule applies from the next cycle, so no header waits for a brick that it closes. Apart from
the ``VOX`` rule, a beat that is dropped as an error is taken at once. A ``VOX`` beat that arrives during MBIST waits
until MBIST busy ends and is then dropped (``ERR_VOX``), because no brick can be open while MBIST is busy.


Ordering outcomes
=================

.. list-table::
   :header-rows: 1
   :widths: 35 60

   * - requests that meet
     - outcome
   * - register or table write, rays in flight
     - The WRITE header waits until drained. Every ray sees the values in force when its render was accepted.
   * - brick load, rays in flight
     - ``VOX_FIRST`` waits until drained. Every ray sees the brick in force when its render was accepted.
   * - render, brick being loaded
     - The RENDER header closes the brick (``ERR_ABORT``) and waits until load writes finished. The render sees every
       column written so far.
   * - render after a complete brick
     - The header waits for the write tail and the render sees the whole brick.
   * - render, previous render
     - The header waits until the previous render has issued all its rays. Both renders are then in flight together
       and their results leave in issue order.
   * - render or brick, MBIST
     - RENDER, ``VOX_FIRST`` and ``VOX`` wait while MBIST is busy. A render then reads the zeros that MBIST leaves. A
       brick loaded afterwards is kept whole.
   * - MBIST start, rays in flight, open brick, previous MBIST
     - The header waits until drained, the brick closed (``ERR_ABORT``) and its writes finished, the previous MBIST
       over and its report sent.
   * - register or table write, MBIST
     - No wait. The write takes effect at once, because MBIST uses no register.
   * - status request, anything else
     - The header waits only for the previous status word to be sent. Its payload is as Status word says.
   * - results, status word, MBIST report
     - The order between kinds is free, with a status word first, then a report, then results at every choice.
       Results keep issue order and a report is never split.
   * - back-pressure at the east port
     - Rays stop issuing while all 48 credits are taken and resume as results leave the FIFO. Slabs never stall and
       no result is lost. Beats that wait for drained wait until the block is drained.
   * - render before any load
     - The render issues normally and its sums use whatever the macros hold. That is unknown after power-up and zero
       after MBIST. Reset does not change the macros.
   * - two writes to one register
     - Applied in port order, the later one stays.
   * - reset, anything
     - See Reset.


Reset
=====

A reset returns everything but the macro contents to its reset value: registers and table to 0, error flags, brick
and ray counters, the FIFO, the credits (48), the drain and MBIST state, ``mbist_active``, the fail flags, the held
status word and report, an open brick and an open WRITE (closed without an error). Rays, results and words in flight
are discarded. The macros keep their contents, except that words being written by a load or by MBIST when the reset
arrives are unspecified. A scan test leaves the block's state and the macro contents unspecified, and a reset must
follow it.

The reset reaches every register of the block through the same number of register stages, D = N + 1, which is 9
with eight slabs. Let
e0 be the first clock edge that samples ``rst_n`` low and e1 the first later edge that samples it high. Then:

- The internal registers take their reset values at edges e0 + D to e1 + D - 1 and leave reset after edge
  e1 + D - 1.
- No transfer happens at either port at edges e0 + 1 to e1 + D - 1. ``s_axis_tready`` and ``m_axis_tvalid`` are low
  in every cycle that ends at one of these edges, so no port accepts or offers a transfer while the logic behind it is
  in reset. A word offered at the east port and not transferred by edge e0 is lost.
- Both may be high in the cycle that ends at edge e1 + D, the first cycle after reset. A beat or word transferred at
  that edge is handled as in normal operation.
- A pulse of one cycle (``rst_n`` low at one edge only) is a full reset.
- A beat transferred at edge e0 or earlier may still act inside the block until edge e0 + D. Of its effects only
  macro writes survive the reset.


Performance figures
===================

The testbenches print these figures. Cycles are counted between clock edges, and every top figure starts from a
transfer at the west port, which the testbench sees.

.. list-table::
   :header-rows: 1
   :widths: 24 62 14

   * - figure
     - counted as
     - limit
   * - ``cycles_per_segment`` (top)
     - edges from the first result of a render to its last, over the number of results less one, with the east port
       always ready
     - 4.0
   * - ``result_latency_cycles``
     - largest over a render of the edges from its RENDER header's transfer to a result's transfer, less four for each
       ray ahead of it in the render. The render starts with the block drained, its load writes finished and MBIST
       idle, and the east port is always ready
     - 160
   * - ``brick_load_cycles``
     - edges from the transfer of ``VOX_FIRST`` to the transfer of beat 8,191, plus one, with ``s_axis_tvalid`` held
       high
     - 8,192
   * - ``mbist_cycles``
     - edges from the transfer of the MBIST header to the transfer of the report's last word. The start does not wait,
       and the east port is always ready
     - 12,000
   * - ``slab_latency_cycles``
     - cycles from ``ray_in_valid`` to the packet's ``ray_out_valid``, exactly ``SLAB_LATENCY`` = 17
     - 18
   * - ``cycles_per_segment`` (slab)
     - cycles between packets at ``ray_out_valid`` with packets entering every four cycles
     - 4.0

The values measured so far, with the runs that printed them, are in the design specification (section
Verification).


Slab ports
==========

.. list-table::
   :header-rows: 1
   :widths: 20 6 10 10 50

   * - port
     - dir
     - width
     - edge
     - use
   * - ``clk``
     - in
     - 1
     - south
     - clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, registered at the pin
   * - ``ray_in_valid``
     - in
     - 1
     - west
     - a packet is on ``ray_in_data``
   * - ``ray_in_data``
     - in
     - 116
     - west
     - ray packet, mid-height
   * - ``ray_out_valid``
     - out
     - 1
     - east
     - a packet is on ``ray_out_data``
   * - ``ray_out_data``
     - out
     - 116
     - east
     - ray packet, same height and order as the west pins
   * - ``ld_valid``
     - in
     - 1
     - south
     - writes one column word
   * - ``ld_addr``
     - in
     - 12
     - south
     - column ``{y[5:0], x[5:0]}``
   * - ``ld_data``
     - in
     - 60
     - south
     - the slab's voxels 4k to 4k+4, voxel 4k in bits [11:0]
   * - ``cfg_valid``
     - in
     - 1
     - south
     - writes one table entry
   * - ``cfg_addr``
     - in
     - 5
     - south
     - ``{segment[3:0], select}``, select 1 for the slope
   * - ``cfg_data``
     - in
     - 16
     - south
     - table entry
   * - ``bist_active``
     - in
     - 1
     - south
     - MBIST owns the bank registers
   * - ``bist_valid``
     - in
     - 1
     - south
     - an MBIST command this cycle
   * - ``bist_write``
     - in
     - 1
     - south
     - write (1) or read and compare (0)
   * - ``bist_macro``
     - in
     - 2
     - south
     - macro m in every bank
   * - ``bist_addr``
     - in
     - 8
     - south
     - word address
   * - ``bist_data``
     - in
     - 1
     - south
     - background, written to or expected in all 64 bits
   * - ``bist_clear``
     - in
     - 1
     - south
     - clears every fail flag
   * - ``bist_fail``
     - out
     - 16
     - south
     - sticky fail flags, bit 4b + m, from a register
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_en``
     - in
     - 1
     - south
     - shift enable, never registered
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs

Every data input is registered inside the slab next to its pin and every data output comes from a register.
``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are the exceptions. In the RTL ``scan_out`` is driven to 0 and
``scan_in`` is not read, because the chains are stitched on the layout. The slab takes no parameter and has no
position input and no ready signal.

Ray packet
----------

.. list-table::
   :header-rows: 1
   :widths: 12 14 55

   * - field
     - bits
     - format
   * - sum
     - [23:0]
     - unsigned, saturating at 2^24 - 1
   * - x
     - [43:24]
     - signed Q8.12, column units, position of the slab's first sample
   * - y
     - [63:44]
     - signed Q8.12
   * - dx
     - [77:64]
     - signed Q2.12, columns per slice
   * - dy
     - [91:78]
     - signed Q2.12
   * - wz
     - [99:92]
     - unsigned 8-bit fraction
   * - tag
     - [115:100]
     - ``{v[7:0], u[7:0]}``

Slab port rules
---------------

- ``ray_in_valid`` is never asserted in the three cycles after an assertion. ``ray_in_data`` is read only in the
  cycle of ``ray_in_valid``.
- ``ray_out_valid`` is asserted for one cycle, exactly ``SLAB_LATENCY`` = 17 cycles after the packet's
  ``ray_in_valid``. ``ray_out_data`` is meaningful only in that cycle. The slab never stalls.
- ``ld_valid`` writes ``ld_data`` into the column ``ld_addr``, with macro bits [63:60] written 0. The top asserts it
  at most every second cycle, and only while no packet is inside the slab and ``bist_active`` is 0.
- ``cfg_valid`` writes ``cfg_data`` into table entry ``cfg_addr``. The top writes only while no packet is inside the
  slab.
- ``bist_valid`` with ``bist_write`` writes ``{64{bist_data}}`` into macro ``bist_macro`` of every bank at
  ``bist_addr``. ``bist_valid`` without ``bist_write`` reads that word in every bank and sets flag 4b + ``bist_macro``
  of each bank where any of the 64 bits differs from ``bist_data``. The result of a read is in ``bist_fail`` in the
  fifth cycle after the command is at the pins.
- ``bist_clear`` clears every flag, and ``bist_fail`` reads 0 in the second cycle after ``bist_clear`` is at the
  pins. A mismatch found in the cycle the clear takes effect is still recorded.
- While ``bist_active`` is 1 functional reads and load writes are blocked in the bank registers. The D-side select of
  the bank registers takes MBIST first, then a load write, then a functional read. If a load write and a read meet in
  one bank the write is made and that sample is unspecified. The top never lets them meet.

Slab port timing
----------------

The budgets count from the mean clock arrival at the slab's registers. Their derivation is in the design
specification (section Timing).

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - ports
     - modes
     - input delay [min, max]
     - output delay [min, max]
   * - every input (``ray_in_*``, ``ld_*``, ``cfg_*``, ``bist_*`` inputs, ``rst_n``, ``scan_in``, ``scan_en``)
     - ``func``, ``mbist``
     - [-40, 450] ps
     -
   * - every output (``ray_out_*``, ``bist_fail``, ``scan_out``)
     - ``func``, ``mbist``
     -
     - [0, 480] ps
   * - every port but ``scan_en``
     - ``shift``
     - [0, 2.5] ns
     - [0, 2.5] ns
   * - ``scan_en``
     - ``shift``
     - [0, 4.0] ns
     -
   * - every port
     - all
     - driver ``BUFx4_ASAP7_75t_R``
     - load 5 fF

``scan_en`` is held by case analysis at 0 in ``func`` and ``mbist``. In ``shift`` it is timed like any input, because a
tester changes it between the last shift cycle and the capture cycle at the shift clock. Its latest arrival of 4.0 ns
covers the top's own budget of 2.5 ns at its pin and the top's scan-enable tree. ``bist_active`` stays free in
``func`` and ``mbist``.
