Contrail-PSS specification
==========================

Contrail-PSS sequences the downlink path switch at a 5G handover. Four lookup pipes deliver packets stamped with a FAR
index and a rule version. When the control plane moves a FAR to a new tunnel, the lookup stage puts a barrier for that
FAR into each pipe. The block passes old-version packets and parks new-version packets. Once the barriers of all pipes
have reached the egress head, it sends the GTP-U end marker on the old tunnel and then releases the parked packets in
order. One instance serves one 400 GbE port, and the DPU carries two.

The block is one flat level, ``contrail_pss``, in ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V, 100 C). It contains 14 SRAM
macros and about 95,000 standard cells from the yield-approved cell list. The behaviour at the ports and registers is
given in the interface specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Storage
   * - Ingress gearbox, four copies
     - ``pss_ingress``
     - registers the pipe, packs four beats into a 512-bit word, keeps a descriptor FIFO, holds finished words and
       words read ahead from its FIFO in shared entries, holds the head word and the two head descriptors in flops
     - two ``fakeram7_64x256`` per pipe (64 words of 512 bits)
   * - Egress head and arbiter
     - ``pss_egress``
     - context table, early FAR match, the grant loop, the six-way egress mux and the output skid
     - flops
   * - Hold-queue manager
     - ``pss_hold``
     - parks new-version packets in 256 cells of 64 bytes, links cells per context, frees cells on release
     - four ``fakeram_256x128`` (one 512-bit cell per address), one ``fakeram7_256x32`` for links
   * - End-marker builder
     - ``pss_marker``
     - builds each context's marker when it is created and stages it when it is due
     - one ``fakeram7_64x256``, two rows per context
   * - Control
     - ``pss_control``
     - AXI4-Lite slave on ``axil_clk``, register file and counters on ``clk``, reset sequencing
     - flops

Each SRAM, clock gate and synchronizer is instantiated through a wrapper (``pss_sram_*``, ``pss_clock_gate``,
``pss_sync``). The SRAM wrappers carry simulation models written for this block, because the kit ships none for
``fakeram7_64x256`` and its other models OR a write into the old contents. Our models update the read data only on a
read, and the design does not use the read data after a write or an idle cycle.

Data path
---------

Data flows from west to east. Each ingress gearbox registers its pipe at the port, packs four 128-bit beats into a
512-bit word and writes finished words into a FIFO of two ``fakeram7_64x256`` side by side. The FIFO is single port.
Draining it at one word a cycle leaves no cycle for writes (640 bits a cycle of demand against 512), so the gearbox
keeps nine 512-bit word entries in flops beside it, and the head word in a register. An entry holds the word being
packed, a finished word waiting for the FIFO, or a word read ahead from the FIFO. Words leave in FIFO order.

The word at every eighth FIFO address (address bits 2:0 all ones) can be read into an entry before its turn, in a
cycle in which the port is idle. When the head later takes that word from its entry, the port is free in the cycle
before for one write. With all four pipes at full rate a pipe drains in about one cycle of four, so its port is idle
in most cycles between its turns. During a 64-word drain the eight words read ahead leave their entries and free eight
writes, while the gearbox closes 16 words. The other eight wait in entries, so about eight entries are in use through
the drain besides the word being packed. Between turns the waiting words are written and the next eight words are
read ahead.

The port serves, in this order, a read for the head, a read that completes a word read ahead, a write and a read
ahead. A read for the head lands one cycle later and is dropped, to be read again, if the head is not free then. A
word read ahead arrives on the same lane inputs as the beats. A lane that a beat takes in that cycle is left out, and
the word is read again for that lane in a later free cycle in which the next beat cannot take it. If no such cycle
comes within three free cycles, the next beat waits one cycle. A new read ahead waits until the word is complete, and
is issued only while three entries are free, so that the next beat and the word read ahead both find an entry
whatever the current cycle does. Whether the head's next word is read ahead and complete is kept in flops, because
it steers the read mux. When
an open head empties the FIFO, the next finished words go from their entries straight to the head and are not
written.

The bench's full-rate runs, with all four pipes sending packets of one length back to back, give 1000 egress beats
per kcycle at 1,920, 2,048, 3,072 and 4,096 bytes. With lengths drawn from 2,049 to 4,096 bytes they give 994 (seed
2), and the workload run over 1 to 4,096 bytes gives 998 (seed 1). Every idle egress cycle in its window falls
inside a packet that was cut through because no pipe had a complete packet at its head at the grant, so the egress
waits for the rest of that packet's beats. At most of those grants no pipe holds ``tready`` low. The partly filled
last words make the four pipes offer slightly more than one word a cycle, but a FIFO of 64 words and nine entries
does not keep enough packets in store to have a complete one at some head at every packet boundary. With mixed long
packets the entries also fill with words read ahead while the FIFO has room, and the ports then close (design
review, RA-1). The reference model reaches 1000 at 4,096 bytes with ten entries (984 with nine) and 998 over 1 to
4,096 bytes. Its port schedule is simpler than the RTL's, and the bench figures above are the ones the sign-off goal
uses.

Each packet has a descriptor (barrier, FAR, version, words so far, complete) in an 8-entry FIFO of flops. The two
oldest descriptors of each pipe are held in registers, slot 0 (the head) and slot 1. One stage before the grant, the
FAR of both slots of each pipe is matched against all live contexts, and the result is registered as a one-hot context
vector per slot. When slot 0 is retired, slot 1 moves up with its vector. Back-to-back packets of one pipe therefore
need no extra cycle.

The grant stage is the egress head. In one cycle it reads the state of the matched contexts through the one-hot
vectors, decides the action for each pipe, picks at most one egress grant and writes the context state back. The grant
is registered as a one-hot select over six sources: the four pipe head words, the hold-buffer read register and the
marker staging register. The select is copied once per quarter of the bus and drives an AND-OR mux into the output
register. A skid register behind it takes the beat that is in flight when ``m_axis_tready`` falls, and
``m_axis_tready`` reaches only the skid control.

Egress head
-----------

The rules seen at the ports are given in the interface specification. In the grant stage they become the following
decisions for the head packet of each pipe.

.. list-table::
   :header-rows: 1

   * - Head
     - Context state
     - Action
   * - packet, no match or old version
     - any
     - forward when granted
   * - packet, neither version
     - any matching
     - forward when granted, count
   * - packet, new version
     - WAITING or DUE
     - park (count in the queue now, move when the hold port is free)
   * - packet, new version
     - RELEASING
     - wait at the head
   * - barrier, new version
     - WAITING
     - set the pipe's bit, retire the descriptor
   * - barrier, any other
     - any
     - drop, count as stray

Arbitration at a packet boundary takes the staged end marker first, then a hold-queue release (round-robin over
releasing contexts, one whole packet a grant), then a complete pipe packet (round-robin over pipes). Parking uses the
hold port beside any egress grant.

The release round-robin searches upward in context number from the context after the last winner and wraps to 0. The
pipe round-robin grants the least recently granted pipe among those with a complete packet. After a core reset,
pipe 0 and context 0 have the first turn, and a cut-through grant does not move the pipe order.

Cut-through and parking follow these rules.

- When nothing is complete and nothing else waits, the oldest incomplete packet whose first word has arrived is cut
  through.
- When a pipe is full (its FIFO macros and its word entries both), its own head is cut through.
- While a marker is due, the arbiter starts only complete packets that end before the marker is staged, and it cuts
  nothing through.
- A park waits while a release runs, which stalls only the pipe of that park. A waiting park goes before the next
  release.

The pipeline also depends on the following rules. Each was checked in the egress-head pipeline model.

- A park counts in the queue of its context from the cycle it is decided, and the count is taken back if the park is
  dropped. A context closes only with a count of zero. A park that stalls behind a release therefore still finds its
  context.
- Barriers of one context consumed in the same cycle are ORed into its mask, and the mask written by the grant stage
  in the previous cycle is forwarded. Completion is judged on this merged mask, which shows a full mask for any pair
  of barriers in one cycle or in consecutive cycles. A full mask stops the timeout at once.
- A barrier that would complete its context stays at the head of its pipe until the template read for its marker can
  start, oldest first. At most four markers then wait, one per pipe, and the latency budget below covers four. A
  waiting barrier stops the timer of its context, because a handover whose barriers all came in time must not be
  closed as timed out.
- Once the end marker has left, a context takes no new parks. A new-version head waits at its pipe until the queue is
  empty and the context has closed, and is then forwarded. Without this rule a session under sustained load would keep
  its count above zero indefinitely, and each word would cross the hold port twice, halving the egress rate.
- A barrier completes only a context whose new version it carries. A late barrier of a timed-out handover therefore
  cannot complete the next handover of the same FAR.
- The match is one cycle older than the state it is used with. A context that stops matching is caught when the grant
  stage reads its state, and is treated as no match. A context that starts matching is seen one cycle later, and a
  packet classified before then is unmatched. Because software creates the context before the lookup stage stamps the
  new version, such a packet carries the old version and is forwarded in either case.

Hold buffer
-----------

The hold buffer has 256 cells of 64 bytes (16 KB) in four ``fakeram_256x128`` side by side. For each cell the link RAM
``fakeram7_256x32`` holds the next cell, the bytes used in the cell and a last-cell flag. Free cells are tracked in a
bitmap. The cells of a parked packet are chained as they are written, and the packet is joined to the queue of its
context only at its last cell. A packet dropped on a full buffer therefore returns its cells without touching the
queue.

A release reads one cell a cycle. The read data of the link RAM addresses the next data and link reads in the same
cycle through one 2-to-1 mux, which takes about 400 ps of the 943. This lets a released packet leave at one beat a
cycle.

Two other SRAM outputs pass one 2-to-1 mux before their flop. The gearbox FIFO read data enters the head register
beside a bypass word. The second row of the template RAM can enter the egress output register through the egress mux
in the cycle it is read, which saves the cycle that four markers completed together need.

End marker
----------

The marker is built when its context is created, off the latency path. The builder takes the template staging
registers and inserts the fields given in the interface specification. It computes the IPv4 header checksum or the
IPv6 UDP checksum over several cycles with a 16-bit ones-complement accumulator, because the approved list has no
full-adder cells. It then writes the finished 64 bytes into the two rows of the context in the template RAM. When the
marker is due, only the two rows are read into a staging register. On the single port, marker reads have priority over
the writes of a build.

A timed-out context's marker is not requested while a pipe that is not held by a park has a barrier at its head, in
its second descriptor or in its input register. Such a barrier can reach the head within a cycle, and a timeout
marker taken then would hold the first two row reads that the barrier's marker needs for its 10 cycles.

Latency and timing budget
-------------------------

Latency is counted as the interface specification defines it.

.. list-table::
   :header-rows: 1

   * - Step, idle pass-through of a packet
     - Cycle
   * - first beat accepted into the pipe's input register
     - 0
   * - descriptor in slot 0
     - 1
   * - fourth beat, or ``tlast``, accepted
     - 3
   * - first word in the head register
     - 5
   * - output register, first egress beat leaves
     - 8

Each pipe input lands in a register at the port. The gearbox packs from that register, which keeps the input budget of
the pipe and its ``tvalid`` away from the entry write control. The descriptor is matched while the word fills, and a
cut-through grant waits for the first word in the head register. The bench measures 8 cycles against the limit of 12,
a margin of four cycles.

For the end marker, a barrier reaches the grant stage two cycles after its handshake. A completing barrier that
reaches an empty slot 0 requests its marker from the match stage, and the two template reads start as the barrier
reaches the head. The marker is granted one cycle ahead, and the second row goes from the SRAM through the egress mux
into the output register. One marker therefore leaves four cycles after its barrier reached the head. Barriers that
complete a context only together raise no early request, and the grant stage registers their request for the next
cycle. The arbiter therefore treats a marker as due in every cycle in which two or more barriers of waiting contexts
are at their heads, so nothing is cut through before that request. Four markers completed together share the template
port at two reads each, and the fourth leaves at the tenth cycle, which is the limit. A packet already on the egress
cannot be cut. The count therefore starts at the first packet boundary at which the last barrier is at its head, and
the marker is read while that packet finishes.

The hard paths below were each broken in the RTL before the first placement.

- The grant loop reads the state through the one-hot vector, decides, runs a six-way one-hot round-robin and writes
  the state within 943 ps, less 28 ps of uncertainty and the 5% derate. The FAR compare is one stage earlier.
- The 512-bit egress mux is fed from six registered sources, with the one-hot select copied per quarter of the bus and
  AND-OR gates only.
- The marker checksums are built off the latency path over registered stages.
- The SRAM clock-to-output is 218 ps in the only (typical) view of the macros, or 240 ps with the 10% derate of a
  typical-only view. An SRAM output therefore passes at most one mux before its flop, and only the link RAM output
  addresses another SRAM.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - gearbox word entries
     - 9 words
     - eight in use through a 64-word drain with one word in eight read ahead, and the word being packed
   * - descriptor FIFO
     - 8 descriptors
     - short packets queued while one long packet drains
   * - pipe FIFO
     - 64 words
     - one 4,096-byte packet, or many shorter ones
   * - hold buffer
     - 256 cells, 16 KB
     - the requirements' four 256x128 macros
   * - context timer
     - 16 bits of ticks
     - up to 65,535 ticks, about 63 ms at 1,024 cycles a tick
   * - queue count
     - 9 bits
     - up to 256 parked packets, one cell each at least

Cell count
----------

The block was planned at about 74,000 standard cells with 16 contexts and the 14 macros, and the word entries with
reads ahead (section Data path) raised that to about 95,000. The requirements give about 48,000 cells, and the first
plan reached that figure with about 370 cells a context and 6,000 a gearbox. The synthesized netlist of the present
RTL has 94,763 cells and 30,566 flops, of which 30,462 are on ``clk`` and 104 on ``axil_clk``. A context costs about
700 cells in this egress (the first synthesis counted the egress at 30,600 cells with 32 contexts and 19,400 with
16). A gearbox costs about 16,500 cells, most of them in its nine 512-bit word entries, their read mux and the head
register. The sizing parameter ``NUM_CONTEXTS`` is set to 16, the lowest value of the 16 to 32 that the plan allows.
No function is cut and no logic is added to reach a figure. The sign-off ceiling stays at 96,000 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cells
     - Flops
     - Macros
   * - Ingress gearboxes, four copies
     - ``pss_ingress``
     - 65,788 (16,447 each)
     - 24,504 (6,126 each)
     - 8
   * - Egress head and arbiter, with the context table
     - ``pss_egress``
     - 19,289
     - 2,772
     - 0
   * - Hold-queue manager
     - ``pss_hold``
     - 6,573
     - 1,205
     - 5
   * - End-marker builder
     - ``pss_marker``
     - 4,598
     - 989
     - 1
   * - Control
     - ``pss_control``
     - 3,907
     - 1,096
     - 0
   * - Rest (buffers, OR gates and a tie cell at the top level)
     - ``contrail_pss``
     - 21
     - 0
     - 0
   * - Total
     -
     - 100,176 (flat netlist 94,763)
     - 30,566
     - 14

The flops are counted by name in the netlist that ``make synth`` wrote in the ninth closure run (``1_synth.v``, RTL
of commit 4040e19, see the run record "Ninth closure run"). The flow synthesizes flat, and each flop keeps the
hierarchical name of its register, whose first part gives the unit.

The flat netlist cannot be split by unit, so the cells are counted in a second synthesis of the same RTL. It uses
the same cell list and flow settings, and only the five unit modules keep their hierarchy. Its units hold 100,176
cells, which is 5,413 (5.7%) more than the flat netlist. Only 307 of the extra cells are buffers and ties. The rest
is logic that is no longer optimized across the unit boundaries, which is also why this count is above the ceiling
while the netlist is not. The cell column is the "design hierarchy" part of
``build/units/reports/asap7/contrail_pss/base/synth_stat.txt``, less the macros of each unit.

The counts come from these commands.

.. code-block:: text

   awk '$1 ~ /^DFF/ { unit = $2; sub(/\..*/, "", unit); if (unit ~ /^_/) unit = "unnamed"; count[unit]++ }
        END { for (unit in count) print count[unit], unit }' build/contrail_pss/1_synth.v

   make cells
   mkdir -p build/units
   echo 'setattr -mod -set keep_hierarchy 1 pss_ingress *pss_egress *pss_hold *pss_marker *pss_control' \
     > build/units/keep_units.tcl
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/units RTL_DIR=$PWD/rtl \
     NUM_CORES=2 DONT_USE_CELLS="$(echo $(cat build/cells/dont_use.txt))" \
     SYNTH_CANONICALIZE_TCL=$PWD/build/units/keep_units.tcl synth

Clocks and resets
-----------------

``clk`` is the core clock. ``axil_clk`` is a synchronous divide-by-two of it, made by the clock generator of the DPU,
and the AXI4-Lite port receives it at the boundary. Rising edges are aligned at the block pins within 25 ps. The
constraints time the paths between the two clocks as synchronous and add the 25 ps of pin skew to their setup and hold
uncertainty in both directions. A skew within the integration limit therefore cannot break a crossing in silicon. Only
the two raw resets pass through synchronizers, and data between the clocks is timed, not synchronized.

The AXI4-Lite slave and its handshake run on ``axil_clk``. Configuration, context state and counters run on ``clk``,
so a reset of the AXI4-Lite domain alone loses only the transaction in flight. A request crosses from the slave to the
core as a level, held until the core answers with an acknowledge level. Each side samples the level of the other
directly, because with aligned edges each ``axil_clk`` edge is also a ``clk`` edge.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz, ``scan_en`` is 1 and each clock gate
passes the clock through its test enable. Clock gating is used on each register bank with an enable, which covers
context entries, gearbox words, staging registers, and the template and command registers.

Each reset passes a two-stage synchronizer in its own domain and is applied synchronously. Any functional flop can
then be replaced by a scan flop, since ASAP7 has no scan flop with an asynchronous reset. No port accepts a transfer
while the logic behind it is in reset, and each port therefore closes first.

.. list-table::
   :header-rows: 1

   * - Step after ``rst_n`` falls
     - ``clk`` cycles
   * - synchronizer output rises
     - 2
   * - ingress ``tready`` low, egress grants stop, AXI4-Lite port closes at its next edge
     - 3
   * - core logic reset
     - 7
   * - at least one cycle of core reset
     - 8

We specify 16 cycles of ``clk`` as the minimum length of ``rst_n``, twice the sequence, so that a reset started in
either ``axil_clk`` phase covers all steps with margin. The AXI4-Lite reset needs its synchronizer (two ``axil_clk``
cycles) and one cycle of reset, and we specify 8 ``axil_clk`` cycles. The effect of each reset on a transfer in flight
is given in the interface specification.

The last stage of the core reset sequence is built as parallel registers. There is one for each gearbox, the hold
unit, the marker builder and the control registers, and three for the egress (its core, the context table and the
output stage). All copies are loaded with the same value on the same edge, and the sequence above is unchanged. The
reset of each unit fans out from a register placed beside it rather than across the die.

Floorplan
---------

The core is a rectangle of 1.4 to 1 with its long edges to the west and east. It was sized for a starting utilization
of 56%, measured on the floorplan as the cell area of the netlist after scan replacement (SDFH flops, 0.3645 um2 each)
plus the macro area, over the core area. The outline was then frozen at 208.224 x 291.600 um (die 216.864 x 300.240
um, 65,111 um2), so the word entries with reads ahead raised the utilization and not the die. The present RTL measures
62.76% in it.

- The four pipes enter on the west edge, each on a quarter of the edge with pipe 0 at the north. The input registers
  of each pipe are placed behind its pins.
- The west column holds one band per pipe. The two FIFO macros of a pipe are mirrored to face one channel between
  them, which holds the gearbox, the descriptor FIFO and the head registers.
- The context table and the egress arbiter are placed in the centre, next to the pipe bands. The four hold-buffer
  macros stand there as two mirrored pairs, each pair facing the hold-queue manager in its channel, with the link RAM
  beside them.
- The template macro and the end-marker builder are placed in the east. The egress mux, the output registers and the
  skid buffer run along the whole east edge with the egress pins.
- The AXI4-Lite pins, both clocks, both resets and the scan pins are on the south edge, with the control unit behind
  them.

Signals route on M2 to M7, and M8 and M9 carry only the supply.

Power
-----

The block has one supply, VDD and VSS. The grid has M1 rails, M5 and M6 straps and an M7, M8 and M9 mesh, with macro
grids reaching the M4 supply pins of each macro. The block supply pins are its M9 straps. Static IR drop is judged at
3% per rail, with the current fed where the DPU bumps land on the M9 straps rather than over all straps. The macro
power estimates of the requirements are added per macro (3.5 mW per 256x128, 2.5 mW per 64x256, 1.5 mW for the
256x32).

We assume the following bump plan of the DPU over the block. Each rail has its bumps on a 50 um grid counted from the
die origin, VDD at 25 um and VSS at 0 um in both directions, and the two rails form a checkerboard. A bump lands on a
16 um pad, which joins all M9 straps of its rail that it covers over the full height of the pad. The feed points of
the drop analysis lie on those straps every 4 um within the pad. ``make bumps`` writes them from the final database
into the sign-off configuration. In this model a bump whose pad covers no strap of its rail would feed nothing, which
errs towards more drop. With the M8 and M9 straps at a 10.8 um pitch, each pad covers at least one strap of its rail.

Cell list and threshold voltage
-------------------------------

A script derives the approved list from the installed libraries at build time. It removes all logic cells below x1
drive, the cells of the AND-OR family (AOI, OAI and their AO and OA forms) with a series stack three or more high, and
the full-adder and majority cells. Fill, tap and decap cells carry no drive and stay. The list is passed to synthesis
and all later steps as the cells they may not use, which keeps repair, clock-tree, hold and ECO buffers on it. A
script checks the routed netlist against it. The hold buffers in the kit are all below x1 drive, so hold repair uses
ordinary buffers. SLVT is used only where timing needs it, and the routed netlist keeps it to 25% of instances.

Test
----

The block has sixteen scan chains of SDFH flops. Fifteen carry the ``clk`` flops, balanced, and the sixteenth carries
the ``axil_clk`` flops. After global placement the chains are stitched by location, in an order that snakes up and
down columns from west to east. Once the clock tree is built they are ordered again by clock leaf. The flops of one
leaf stand together in location order, the leaves of one clock gate stand together, and the gates that hang on one
leaf of the main tree stand together. A shift path has almost no delay, and wherever it joins two leaves it must cover
their skew with hold buffers. The second order leaves such joins only between groups. A hop longer than 20 um, to the
next flop or to the ``scan_out`` path, gets a buffer beside its launching flop, so that its wire does not load the
functional paths of the flop.

Each chain ends on its flop nearest the south edge, where the scan ports are. After the tree it starts from whichever
end of its share is nearer its ``scan_in`` port. A chain never mixes clocks without a lockup latch, and no chain ends
on the first stage of a synchronizer. SDFH has only an inverted output, so a chain inverts at such a flop, and the
shift simulation accounts for it. The chain list of a database up to placement is
``build/contrail_pss/scan_chains.txt``, and from the clock tree on ``build/contrail_pss/5_3_scan_chains.txt``. We
insert scan with an OpenDB script, because ``scan_replace`` in the flow fails on this kit. The SRAMs are not on
chains.

Verification
------------

The handover ordering is a main job of this block, and two small Murphi models check it. One covers the handover
messages, and the other covers the egress-head pipeline cycle by cycle. A Python reference model covers the whole
block at transaction level, the gearbox's reads ahead included. The self-checking testbench is written from the
interface specification, and its runs give the three figures of the sign-off goals.
