Contrail-PSS interface
======================

Contrail-PSS sits between the four lookup pipes of one 400 GbE port and its egress. It forwards downlink packets and
parks the packets of a session whose tunnel is being switched. Once all pipes have delivered their barriers, it sends
the GTP-U end marker on the old tunnel and then releases the parked packets in order.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``s_axis<n>_tdata``
     - in
     - 128
     - ``clk``
     - ingress pipe n (n = 0 to 3), byte 0 in bits [7:0]
   * - ``s_axis<n>_tkeep``
     - in
     - 16
     - ``clk``
     - byte enables, contiguous from bit 0
   * - ``s_axis<n>_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``s_axis<n>_tuser``
     - in
     - 25
     - ``clk``
     - {barrier, version[7:0], far[15:0]}, valid on the first beat
   * - ``s_axis<n>_tvalid``, ``s_axis<n>_tready``
     - in, out
     - 1
     - ``clk``
     - handshake
   * - ``m_axis_tdata``
     - out
     - 512
     - ``clk``
     - egress, byte 0 in bits [7:0]
   * - ``m_axis_tkeep``
     - out
     - 64
     - ``clk``
     - byte enables, contiguous from bit 0
   * - ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - out, out, in
     - 1
     - ``clk``
     - last beat, handshake
   * - ``s_axil_aw*``, ``_w*``, ``_b*``, ``_ar*``, ``_r*``
     -
     -
     - ``axil_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``prot``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains

Packets
-------

An ingress packet is a sequence of 128-bit beats ending with ``tlast``. All beats but the last have 16 valid bytes,
and the last has ``tkeep`` contiguous from bit 0. A packet is 1 to 4,096 bytes long. ``tuser`` is read on the first
beat only. Bit 24 marks a barrier, bits [23:16] carry the rule version and bits [15:0] the FAR index. A barrier is a
single beat with ``tlast`` set. It carries the FAR and the new version of a handover, and its data bytes are ignored.

On the egress, four ingress beats make one 512-bit beat, and ingress beat k of a word is placed in bits
[128k+127:128k]. A packet of B bytes leaves in ceil(B/64) beats. ``m_axis_tkeep`` is all ones except on the last beat,
which has B mod 64 ones (64 when B is a multiple of 64). Packets are not interleaved on the egress. ``m_axis_tvalid``
can fall inside a pipe packet, most often one that is cut through (see Handover), but not inside a released packet or
an end marker. ``m_axis_tdata`` is only meaningful while ``m_axis_tvalid`` is high. As AXI4-Stream requires, a beat
stays on the egress with ``m_axis_tvalid`` high until ``m_axis_tready`` is seen high.

Handover
--------

Software prepares a handover by creating a context with the FAR, its old and new rule version, the IP version of the
old tunnel, the old TEID and a template of the outer headers of the old tunnel. The create answers OKAY once the end
marker has been built and the context matches the FAR. Only then may the lookup stage stamp the new version and inject
the barriers, one into each pipe. A context is in one of the following states, readable in ``CTX_STATUS``.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - IDLE
     - free, can be created
   * - 1
     - BUILDING
     - create accepted, end marker being built
   * - 2
     - WAITING
     - matching its FAR, waiting for barriers, timeout running
   * - 3
     - DUE
     - every barrier in, or timed out, end marker due
   * - 4
     - RELEASING
     - end marker sent, parked packets being released
   * - 5
     - GUARD
     - closed, guard interval running

A context matches its FAR in WAITING, DUE and RELEASING. A packet at the head of a pipe is handled as follows.

#. A packet whose FAR matches no context, or that carries the old version of its context, is forwarded. A packet with
   a version that is neither old nor new is forwarded and counted in ``UNKNOWN_VERSION``.
#. A new-version packet whose context is WAITING or DUE is parked in the hold buffer and counted in ``PARKED``. In
   RELEASING it waits at the head of its pipe until the context has released all parked packets and closed, and is
   then forwarded. Once the end marker has left, no new packet joins the queue, and the queue drains.
#. A barrier whose FAR matches a WAITING context and whose version equals the new version of that context sets the bit
   of its pipe in the context. Any other barrier is dropped and counted in ``STRAY_BARRIERS``, including a late
   barrier of an earlier handover of the same FAR. A barrier takes no egress beat.
#. When all four bits are set, the context becomes DUE. A WAITING context whose timeout expires also becomes DUE, with
   its timed-out flag set, and is counted in ``TIMEOUTS``.
#. The end marker of a DUE context is sent and counted in ``MARKERS``, and the context becomes RELEASING. The marker
   counts as sent when it is granted the egress. Its parked packets then leave one whole packet at a time and are
   counted in ``RELEASED``. When none is left, the context enters GUARD and stops matching. After the guard interval
   it becomes IDLE.
#. A packet that finds the hold buffer full while being parked is dropped whole and counted in ``DROPPED``.

For each FAR under handover, the egress therefore carries the old-version packets delivered before the barriers, then
the end marker, then the parked new-version packets in the order they arrived on each pipe, and then the later
new-version packets. Packets of one FAR on one pipe keep their order, except that a packet with neither version can
pass parked packets of its FAR. Between pipes, and between sessions, the order is free.

Where several sources are ready at a packet boundary, the egress takes the end marker first, then a parked packet
being released (round-robin over releasing contexts), then a pipe packet (round-robin over pipes). A release is ready
once its first cell has been read. End markers made due by barriers go ahead of those made due by timeouts. A pipe
packet is normally sent once all of it has arrived. When nothing is complete and nothing else is waiting, the oldest
incomplete packet whose first word has arrived is cut through. When a pipe's buffer is full (its FIFO and its word
entries both), that pipe's own head is cut through. A cut-through packet is started before its last beat has arrived.
While an end marker is due, the egress starts only complete packets that end before the marker is staged, and it cuts
nothing through.

End marker
----------

The end marker is a one-beat GTP-U packet on the old tunnel, built from the 64-byte template when the context is
created. The template holds the outer headers as they go on the wire, starting with the IP header, byte 0 first. The
block writes the fields below and keeps the other bytes of the template. Multi-byte fields are in network order.

.. list-table::
   :header-rows: 1

   * - Field
     - IPv4 (36 bytes)
     - IPv6 (56 bytes)
   * - IP length
     - bytes 2-3 total length = 36
     - bytes 4-5 payload length = 16
   * - IP header checksum
     - bytes 10-11, over bytes 0-19
     - none
   * - UDP length
     - bytes 24-25 = 16
     - bytes 44-45 = 16
   * - UDP checksum
     - bytes 26-27 = 0
     - bytes 46-47, over the pseudo-header and bytes 40-55
   * - GTP-U message type
     - byte 29 = 254
     - byte 49 = 254
   * - GTP-U length
     - bytes 30-31 = 0
     - bytes 50-51 = 0
   * - TEID
     - bytes 32-35 = old TEID
     - bytes 52-55 = old TEID
   * - bytes after the marker
     - 36-63 = 0
     - 56-63 = 0

Checksums are the ones-complement of the ones-complement sum of 16-bit big-endian words, computed with the checksum
field taken as zero. The IPv6 pseudo-header is the source address (bytes 8-23), the destination address (bytes 24-39),
the UDP length 16 and the next-header value 17. An IPv6 UDP checksum that computes to zero is sent as 0xFFFF.
``m_axis_tkeep`` has 36 or 56 ones and ``m_axis_tlast`` is set.

Latency
-------

A beat leaves the block in the cycle in which ``m_axis_tvalid`` is first high with it. Latency is counted in ``clk``
cycles from the cycle of the reference handshake to that cycle, with ``m_axis_tready`` held high. The first beat of a
packet leaves two cycles after the egress grants the packet, and later only while ``m_axis_tready`` holds an earlier
beat.

.. list-table::
   :header-rows: 1

   * - Latency
     - From
     - To
     - Limit
   * - Pass-through, on an idle block, for any length, with its beats delivered back to back
     - the handshake of the first ingress beat of a packet
     - the first egress beat of that packet
     - at most 12 cycles (the design gives 5 to 8)
   * - End marker
     - the cycle in which the last barrier of a handover reaches the egress head
     - the marker
     - at most 10 cycles

A barrier reaches the head two cycles after its handshake when its pipe holds nothing older. When a packet is on the
egress at that time, the count starts in the cycle in which the egress can take its next grant, which is the cycle
before the last beat of that packet leaves, because a packet already on the egress is not cut. A packet whose first
beat leaves in the cycle after the barrier reaches the head was granted before it and counts as on the egress. One
marker leaves 4 cycles after its barrier reaches the head, and four markers completed in one cycle leave by the tenth.
The marker of a timed-out handover has no latency limit of its own and goes behind the markers made due by barriers.

Registers
---------

The AXI4-Lite slave serves one transaction at a time. A write needs its address and data, which it accepts in either
order. Accesses are 32 bits wide. Reads of write-only registers return 0 with OKAY. These accesses answer SLVERR, and
an SLVERR read returns 0:

- an access to an address not in the map, or with bits [1:0] not zero,
- an access to a context address at or above the number of contexts,
- a write to a read-only register,
- a write with ``wstrb`` other than 0xF, which changes nothing,
- an access cut by a core reset (see Resets).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x50535301
     - block identifier and revision
   * - 0x004
     - CONFIG
     - RO
     -
     - [5:0] number of contexts, [11:8] pipes (4), [24:16] hold cells (256)
   * - 0x008
     - TICK
     - RW
     - 1023
     - [15:0] cycles of ``clk`` per tick, minus one
   * - 0x00C
     - TIMEOUT
     - RW
     - 1000
     - [15:0] barrier timeout in ticks
   * - 0x010
     - GUARD
     - RW
     - 100
     - [15:0] guard interval in ticks
   * - 0x014
     - HOLD_FREE
     - RO
     - 256
     - [8:0] free cells of the hold buffer
   * - 0x020
     - CMD_FAR
     - RW
     - 0
     - [15:0] FAR of the next create
   * - 0x024
     - CMD_VERSION
     - RW
     - 0
     - [7:0] old version, [15:8] new version, [16] 1 for an IPv6 tunnel
   * - 0x028
     - CMD_TEID
     - RW
     - 0
     - [31:0] old TEID
   * - 0x02C
     - CMD_CREATE
     - WO
     -
     - [4:0] context index, and the write creates the context
   * - 0x040 + 4k
     - TEMPLATE0-15
     - RW
     - 0
     - template bytes 4k to 4k+3, byte 4k in bits [7:0]
   * - 0x080
     - FORWARDED
     - RO
     - 0
     - pipe packets sent directly
   * - 0x084
     - PARKED
     - RO
     - 0
     - packets decided for parking
   * - 0x088
     - DROPPED
     - RO
     - 0
     - parked packets dropped on a full hold buffer
   * - 0x08C
     - RELEASED
     - RO
     - 0
     - parked packets sent
   * - 0x090
     - MARKERS
     - RO
     - 0
     - end markers sent
   * - 0x094
     - TIMEOUTS
     - RO
     - 0
     - handovers closed by timeout
   * - 0x098
     - UNKNOWN_VERSION
     - RO
     - 0
     - matched packets with neither version, forwarded
   * - 0x09C
     - STRAY_BARRIERS
     - RO
     - 0
     - barriers dropped
   * - 0x100 + 4c
     - CTX_STATUS c
     - RO
     - 0
     - [2:0] state, [3] timed out, [7:4] barrier bits of pipes 3 to 0, [16:8] parked packets queued
   * - 0x180 + 4c
     - CTX_FAR c
     - RO
     - 0
     - [15:0] FAR, [23:16] old version, [31:24] new version

The counters are 32 bits wide, wrap, and are cleared only by the core reset. A parked packet counts in PARKED when the
decision is taken and later in either RELEASED or DROPPED. The queue count of ``CTX_STATUS`` includes a packet whose
parking has been decided but not finished. A context back in IDLE keeps the timed-out flag, the barrier bits and
``CTX_FAR`` of its last handover, with a queue count of 0, until a create of it is accepted. Bits outside the listed
fields read as 0 and are ignored on write, including the data bits of ``CMD_CREATE`` above [4:0].

Create
~~~~~~

A write to ``CMD_CREATE`` takes ``CMD_FAR``, ``CMD_VERSION``, ``CMD_TEID`` and the template registers as they stand
and creates the context named by its data. The write response waits until the end marker is built and the context is
WAITING, about 40 cycles of ``clk``, and is then OKAY. It is SLVERR, with nothing changed, when

- the index is not below the number of contexts,
- the context is not IDLE (BUILDING, WAITING, DUE, RELEASING or GUARD),
- another context in BUILDING, WAITING, DUE or RELEASING holds the same FAR, or
- the old and new versions are equal.

A context in GUARD does not hold its FAR, so a new handover of the same FAR can be created on another context at once.
Its barriers carry the newer version, and a late barrier of the earlier handover is dropped as stray.

The template and command registers are a staging area. Writing them does not change an existing context, because only
an accepted create copies them into the marker of that context. Software may therefore prepare the next handover of a
FAR while the present one is still live.

Timeout and guard
~~~~~~~~~~~~~~~~~

A shared prescaler gives a tick every ``TICK`` + 1 cycles of ``clk``. The timeout of a context starts when it becomes
WAITING and expires on the tick after ``TIMEOUT`` ticks have passed since then. The context becomes WAITING at a
rising edge of ``clk``, and ``bvalid`` of the create rises at the next rising edge of ``axil_clk`` after it, one or
two cycles of ``clk`` later. The guard interval is timed in the same way from the cycle the context enters GUARD. A
change of ``TICK`` applies to the prescaler at once, so it also changes the ticks of running timers, and a tick period
in progress with more cycles left than the new ``TICK`` restarts at the new length. A change of ``TIMEOUT`` or
``GUARD`` affects only timers started afterwards.

Conflicts on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - create on a busy or guarded context, or with a FAR that another live context holds
     - refused with SLVERR, nothing changed
   * - template register write against the reading of a marker
     - independent, because the marker comes from the rows of its context, which only the create of that context
       writes
   * - a new create's build against the reading of another context's marker
     - the marker read goes first, the build waits
   * - parking against releasing on the hold buffer
     - the release goes on, the park waits and only its pipe stalls. A waiting park goes before the next release.
   * - a release due while a park is moving on the hold buffer
     - the park finishes, and the release starts after it
   * - parks of several pipes on the hold buffer
     - one park moves at a time, in an order that is free. A pipe decides no further packet until its own park has
       moved or been dropped, so a later new-version packet of that pipe is handled by the state its context has
       then.
   * - several barriers of one context in one cycle
     - all are counted in the barrier bits of that cycle
   * - a create taking effect while a packet of its FAR is being classified
     - the packet is taken as unmatched. Software creates the context before the new version is stamped.
   * - write and read presented together on the AXI4-Lite port
     - the write is served first
   * - AXI4-Lite access against a core reset
     - see Resets

Resets
------

Each reset is taken into its own clock domain through a two-stage synchronizer and then applied synchronously. Before
a reset reaches the logic behind a port, the port closes, and its ready outputs fall at least one cycle earlier.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n`` alone
     - 16 cycles of ``clk``
     - contexts, counters, registers, pipes, hold buffer and egress cleared, and an open AXI4-Lite transfer answered
       SLVERR
   * - ``axil_rst_n`` alone
     - 8 cycles of ``axil_clk``
     - AXI4-Lite slave cleared and the transfer in flight lost without a response, while the core keeps running
   * - both together
     - the longer of the two
     - everything cleared

Edges below are counted from the first rising edge of the clock that samples the reset at its new level, which is edge
1.

Core reset alone
~~~~~~~~~~~~~~~~

The ports close as follows.

- The ingress ``tready`` outputs are low from edge 4 of ``clk`` at the latest.
- The egress grants no new packet after edge 3. A packet granted earlier may still begin.
- The AXI4-Lite port closes at the next rising edge of ``axil_clk``. ``awready``, ``wready`` and ``arready`` stay low,
  so an access of which no part has been taken waits and is served once the port opens. A transfer already accepted is
  answered SLVERR. Where only the address or only the data of a write had been taken, the port takes the missing half
  and then answers SLVERR, because AXI4-Lite needs both before a response.

The core reset is asserted at edge 7, and the core flops are cleared at edge 8. ``m_axis_tvalid`` is low from edge 8
until the ports open again. Once the ports have closed, the core reset always follows, even if ``rst_n`` rises early.

After ``rst_n`` rises, the core reset is released at edge 3, and the ingress ``tready`` outputs rise at edge 5 at the
latest. The AXI4-Lite port opens at the first ``axil_clk`` edge after edge 4. An AXI4-Lite access presented in the
first cycle the port is open is served normally.

AXI4-Lite reset alone
~~~~~~~~~~~~~~~~~~~~~

The ready and valid outputs of the slave are low from edge 3 of ``axil_clk``, and the slave forgets the transfer in
flight. A handshake on that edge is lost too. A create already handed to the core completes there, and its outcome can
be read from ``CTX_STATUS``. The port opens at edge 3 after ``axil_rst_n`` rises, or when the core has finished a
create that was running, whichever is later.

Integration
-----------

- The two clock pins must have rising edges aligned within 25 ps of each other, in either direction. The timing of the
  paths between the two clocks inside the block includes this skew.
- ``rst_n`` must be asserted together with the resets of both stream neighbours, which discard their open packets and
  restart with a first beat. A packet that was on the egress when the core reset came is left without its last beat.
- ``scan_en`` is held low in functional operation.
