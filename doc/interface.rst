Interface
=========

The block has three port groups. The codestream port on the north edge takes the sections of
a frame, the sample port on the east edge sends the decoded samples, and the register port on
the west edge programs the PLL, the frame geometry and the pass, and reports status and flags.
Both stream ports run on the core clock, which leaves the block on ``clk_core_out``. The
register port runs on ``ref_clk``. The integration notes give the clock budgets and the
firmware sequence. This document gives what is seen at the ports, with the outcome wherever two
requests meet on one address or resource.

The top level is ``edec`` with one parameter, ``LANES`` (3 as built, or 4). Everything below holds for
both values unless a table says otherwise. The level ``edec`` is built with three lanes and the level
``edec4`` with four, from the same RTL, and the define ``EDEC_LANES`` in the level's design file sets the
parameter. The ports, the register map and the timing at the ports are the same at both levels. What a
fourth lane changes is seen in these places:

=============================  ==============================  ====================================
item                           ``edec`` (three lanes)          ``edec4`` (four lanes)
=============================  ==============================  ====================================
``cs_req[3]``                  always 0                        lane 3 has room for a chunk
``cs_tdest`` = 3               beat taken and dropped          section for lane 3
CORE_STATE[3] (lane busy)      always 0                        lane 3 busy
flags                          from lanes 0 to 2               from lanes 0 to 3
merge order                    lanes 0, 1, 2 in turn           lanes 0, 1, 2, 3 in turn
groups decoded at once         three                           four
=============================  ==============================  ====================================

Ports
-----

=================  ===  =====  ============  =====  ==============================================
port               dir  width  clock         edge   function
=================  ===  =====  ============  =====  ==============================================
``cs_tdata``       in   128    clk_core_out  north  section bytes, little-endian, or a descriptor
``cs_tkeep``       in   16     clk_core_out  north  valid bytes of a data beat
``cs_tlast``       in   1      clk_core_out  north  last data beat of a section
``cs_tdest``       in   2      clk_core_out  north  lane that decodes the section
``cs_tuser``       in   1      clk_core_out  north  1 on a descriptor beat
``cs_tvalid``      in   1      clk_core_out  north  beat valid
``cs_tready``      out  1      clk_core_out  north  beat taken, from a flop
``cs_req``         out  4      clk_core_out  north  lane i has room for a chunk of four beats
``smp_tdata``      out  128    clk_core_out  east   eight samples, or two pixels of four components
``smp_tkeep``      out  16     clk_core_out  east   two bits a valid sample
``smp_tlast``      out  1      clk_core_out  east   last beat of a channel, or a stream-end beat
``smp_tuser``      out  40     clk_core_out  east   tags and bit 16 of each sample
``smp_tvalid``     out  1      clk_core_out  east   beat valid
``smp_tready``     in   1      clk_core_out  east   beat taken
``reg_req``        in   1      ref_clk       west   access request, held until ``reg_ack``
``reg_write``      in   1      ref_clk       west   1 for a write
``reg_addr``       in   8      ref_clk       west   word address
``reg_wdata``      in   32     ref_clk       west   write data
``reg_rdata``      out  32     ref_clk       west   read data, valid with ``reg_ack``, else 0
``reg_ack``        out  1      ref_clk       west   access done, one cycle
``reg_irq``        out  1      ref_clk       west   level interrupt
``ref_clk``        in   1                    west   38.4 MHz reference
``clk_core_out``   out  1                    west   core clock for the DMA and the sample writer
``rst_n``          in   1                    west   block reset, asserted asynchronously
``scan_clk``       in   1                    west   scan clock
``test_mode``      in   1                    west   1 in scan test
``scan_en``        in   1                    west   scan shift enable
``scan_in``        in   16     scan_clk      south  one input a chain
``scan_out``       out  16     scan_clk      south  one output a chain
=================  ===  =====  ============  =====  ==============================================

Every stream input is captured in a flop at its edge and every stream output comes from a flop
at its edge. No path runs from an input port to an output port. ``cs_tready``, ``cs_req`` and
``smp_tvalid`` are each the AND of their flop and the local copy of the core reset, so they read
0 while the core is in reset even when its clock has stopped. With ``LANES`` = 3, ``cs_req[3]``
is always 0.

Codestream port
---------------

The codestream port is an AXI4-Stream sink. A beat is taken at a rising edge of the core clock
at which ``cs_tvalid`` and ``cs_tready`` are both 1.

Sections
~~~~~~~~

A section is a descriptor beat (``cs_tuser`` = 1) followed by one or more data beats, the last
of which has ``cs_tlast`` = 1. ``cs_tdest`` gives the lane and must be the same on every beat of
a section. The global section must come on lane 0.

==================  =========================================================================
descriptor bits     meaning
==================  =========================================================================
``[3:0]``           kind: 0 global section, 1 group section; any other kind is reported by the
                    lane with reason 14 and the section is skipped. Its stream-end beat carries
                    the descriptor's group index and global bit 0, and counts as one of the
                    pass's streams
``[15:4]``          0
``[31:16]``         group index, copied into the tags of the section's samples; 0 in a
                    global-section descriptor
``[127:32]``        0
==================  =========================================================================

Data beats carry the section's bytes in order, byte 0 in ``[7:0]``. Bits are read least
significant bit first, as ISO/IEC 18181-1 reads them. Only the last data beat of a section may
have ``cs_tkeep`` other than all ones, and its valid bytes are then the low ones. ``cs_tkeep``
of a descriptor beat is ignored. A beat whose ``cs_tdest`` is ``LANES`` or more is taken and
dropped.

Flow control
~~~~~~~~~~~~

Each lane has an input FIFO of eight beats. A taken beat goes through a capture register and an
output register into its lane's FIFO, so it is written there two cycles after it was taken when
the lane has room. A beat whose lane is full waits in a two-entry skid queue, and the beats
behind it, for any lane, wait behind it in order. ``cs_tready`` is 0 in every cycle that follows
an edge at which the skid queue holds a beat. Because ``cs_tready`` comes from a flop, the two
beats that the source may still send after the first one that must wait are taken into the
queue, which is exactly its size.

``cs_req[i]`` is 1 in a cycle when, at the edge before it, lane i's FIFO had four or more free
places and no beat for lane i was in the capture register, the skid queue or the output
register, or being taken at the port. A beat for lane i that is taken therefore turns
``cs_req[i]`` to 0 from the next cycle until it has reached the FIFO and the FIFO has four free
places again.

A DMA that follows ``cs_req`` sends chunks of one to four beats, each chunk to one lane. It
may start a chunk for lane i in a cycle in which ``cs_req[i]`` is 1, provided its previous
chunk for lane i is complete. The beats of a chunk need not be consecutive and chunks of
different lanes may interleave. Such a DMA never sees ``cs_tready`` at 0, and the lanes can
take as many sections at once.

A DMA that ignores ``cs_req`` still decodes correctly, only more slowly, provided it sends the
whole global section of a pass before any group section of that pass. Otherwise group beats can
fill every lane FIFO while the setup unit still waits for the rest of the global section on
lane 0, and the port stalls for good.

Order and passes
~~~~~~~~~~~~~~~~

Beats reach each lane's FIFO in the order they were taken. Beats for different lanes keep
their order with respect to each other as well, so a beat for a full lane holds back every beat
behind it.

After every core reset the port takes beats and drops them until a descriptor beat of kind 0
(a global-section descriptor) arrives. That descriptor and everything after it are passed on.
Beats may arrive before START is written and wait in the FIFOs. The setup unit starts reading
the global section from lane 0's FIFO when START reaches the core.

Sample port
-----------

The sample port is an AXI4-Stream source. Once ``smp_tvalid`` is 1, it and every other
``smp_`` output hold until a rising edge at which ``smp_tready`` is 1.

Beat format
~~~~~~~~~~~

Samples are 17-bit two's complement. A beat holds up to eight samples: sample k has its low 16
bits in ``smp_tdata[16k+15:16k]`` and bit 16 in ``smp_tuser[32+k]``. ``smp_tkeep[2k+1:2k]`` is
11 when sample k is valid. Only the last beat of a channel may be partial, and its valid samples
are then the low ones. ``smp_tlast`` marks the last beat of a channel of a stream.

==================  ==========================================================================
``smp_tuser`` bits  meaning
==================  ==========================================================================
``[15:0]``          group index from the section's descriptor (0 for stream 0)
``[19:16]``         channel number in the stream's channel list, meta-channels first
``[20]``            meta-channel
``[21]``            global section (stream 0)
``[23:22]``         kind: 0 plain, 1 RCT-coded channel, 2 palette indices as decoded,
                    3 colours expanded from the global palette
``[29:24]``         kind 1: RCT type 0 to 41; kinds 2 and 3: the palette's component count
``[30]``            error: the stream ended on a fault
``[31]``            stream end
``[39:32]``         bit 16 of samples 0 to 7
==================  ==========================================================================

A stream is stream 0, which is the rest of the global section, or one group section. Every
stream ends with exactly one stream-end beat: ``smp_tuser[31]`` = 1, ``smp_tlast`` = 1,
``smp_tkeep`` = 16'h0001 and ``smp_tdata[7:0]`` = the reason code (0 for a stream decoded
without fault). ``smp_tuser[30]`` is 1 when the reason is not 0. The group index and the global
bit are those of the stream, and every other field is 0. A stream that fails has already sent
some of its samples, which the stream-end beat then marks as unusable.

Palette expansion
~~~~~~~~~~~~~~~~~

A channel of kind 3 leaves the lane as beats of up to eight global palette indices. The merge
unit sends each such beat as beats of two pixels: pixel p of the beat (0 or 1) has its
component c in sample slot 4p + c. For a beat of n indices that is (n + 1) / 2 beats, rounded
down, so a full beat of eight indices gives four. Slots with c equal to or above the component
count ``smp_tuser[29:24]`` are 0 and their ``smp_tkeep`` bits are 0, and so are the slots of
pixel 1 in the last beat of an odd count. The index beat's ``smp_tlast`` moves to its last
expanded beat, and the expanded beats carry the index beat's tags with ``smp_tuser[39:30]`` = 0.
Palette colours are taken as unsigned 16-bit values, so bit 16 of an expanded sample is 0. A
component count above 4 is taken as 4. The index is the low 8 bits of the decoded sample.

For example, the index beat with indices 5, 9, 200 (``smp_tkeep`` = 16'h003f) of a palette of
three components gives two beats. The first holds colours 5 and 9 in slots 0 to 2 and 4 to 6
(``smp_tkeep`` = 16'h3f3f). The second holds colour 200 in slots 0 to 2 (``smp_tkeep`` =
16'h003f) and carries ``smp_tlast`` when the index beat did.

The global palette's meta-channel itself is not sent. Its values go to the palette memory
(256 colours of four 16-bit components).

Order
~~~~~

Each lane's beats leave in the lane's order, and a lane never interleaves two of its channels.
Beats of different lanes interleave at beat level: the merge unit takes one whole beat at a time
from the lanes in turn, starting from lane 0 after reset and going on from the lane after the
last one served. A kind 3 beat holds the turn until its last expanded beat is sent. A receiver
must therefore sort beats into streams by the global bit and the group index, never by arrival
order.

Register port
-------------

Protocol
~~~~~~~~

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
holds them until it sees ``reg_ack`` at 1. ``reg_ack`` is 1 for exactly one ``ref_clk`` cycle,
and for a read ``reg_rdata`` holds the data in that cycle. ``reg_rdata`` is 0 in every other
cycle. The block sees a request at the first rising edge of ``ref_clk`` at which ``reg_req`` is
1. The edge at the end of the ``reg_ack`` cycle ignores ``reg_req``, so a request still high in
the cycle after ``reg_ack`` is a new access, seen at the edge that ends that cycle.

================================  ==========================================================
access                            ``reg_ack``
================================  ==========================================================
local register (0x00 to 0x0F)     in the cycle after the request is seen
core register (0x10 and up)       three cycles later than a local one with the core at
                                  850 MHz, by a toggle handshake into the core and back
core register, core in reset      in the cycle after the request is seen, with
                                  ``reg_rdata`` = 0 and STATUS.access_error set
write to a core address           in the cycle after the request is seen, with no effect
================================  ==========================================================

"Core in reset" means that STATUS.core_in_reset reads 1 at the edge at which the request is
seen. When the core enters reset while a core read waits, the read ends in the cycle after
STATUS.core_in_reset becomes 1, with ``reg_rdata`` = 0 and STATUS.access_error set, so
``reg_ack`` never waits on a stopped clock. A read whose answer reaches the reference domain
before STATUS.core_in_reset rises ends normally, with that answer. A register read returns the
state at the edge at which the request is seen, and a write takes effect at that edge.

Register map
~~~~~~~~~~~~

=====  ============  =========  ==========================================================
addr   name          access     fields (reset value)
=====  ============  =========  ==========================================================
0x00   ID            RO         0xED3C0001
0x01   CTRL          RW         [0] core_reset (1), [1] pll_enable (0)
0x02   PLL_DIV       RW         [5:0] R (48), [19:8] F (2125), [26:24] Q (2)
0x03   STATUS        RO, W1C    see below
0x04   IMAGE_SIZE    RW         [15:0] width (0), [31:16] height (0), in samples
0x05   FRAME         RW         [2:0] channels 1 to 4 (0), [8:4] bit depth 1 to 16 (0),
                                [12] group_dim: 0 is 128, 1 is 256 (0)
0x06   START         WO         a write starts a pass
0x07   IRQ_ENABLE    RW         enables of STATUS bits [1], [4], [5], [6], [7] (0)
0x08   FLAG          RO         head of the flag FIFO: [15:0] group index, [23:16] reason,
                                [30] global section, [31] valid
0x09   FLAG_POP      WO         a write removes the head of the flag FIFO
0x10   CORE_SAMPLES  RO, core   samples sent on the sample port since the last START
0x11   CORE_STATE    RO, core   [3:0] lane busy: lane i holds a section, including the
                                rest of a flagged one, or has output not yet handed on;
                                [4] setup unit busy, [5] pass failed
=====  ============  =========  ==========================================================

Bits not listed read 0 and ignore writes, and so do the addresses not listed from 0x0A to 0x0F,
the write-only registers when read, and the read-only registers when written. Core addresses
other than 0x10 and 0x11 read 0. Bit depth in FRAME is stored for firmware and not used by the
core, because samples leave as 17-bit values whatever the depth. PLL_DIV goes to the PLL's pins
directly and may only change while CTRL.pll_enable is 0. CTRL.pll_enable may be cleared only while
CTRL.core_reset is 1, or in the same write that sets it. IMAGE_SIZE and FRAME may only change
while no pass runs. ``f_out = f_ref x F / (R x Q)``, and the reset values give 850 MHz from
38.4 MHz.

===  ===============  ===========  ===============================================================
bit  STATUS field     access       meaning
===  ===============  ===========  ===============================================================
0    lock             RO           PLL lock, through a two-flop synchronizer
1    lock_lost        sticky, W1C  lock fell while the PLL was enabled; holds the core in reset;
                                   set at once, read through a two-flop synchronizer
2    core_in_reset    RO           the core reset, through a two-flop synchronizer
3    pass_busy        RO           set by an accepted START, cleared when the pass is done or
                                   when the core enters reset
4    pass_done        sticky, W1C  the core has sent the last stream-end beat of the pass
5    flag_pending     RO           the flag FIFO is not empty
6    access_error     sticky, W1C  a core access or a START was refused, see below
7    flag_overflow    sticky, W1C  a flag arrived while the FIFO held eight entries
===  ===============  ===========  ===============================================================

A W1C bit is cleared by writing 1 to it. When a set and a clearing write fall on the same edge,
the set wins and the bit stays 1. ``reg_irq`` is registered and is the OR of STATUS[7:1] AND
IRQ_ENABLE[7:1]. It follows STATUS and IRQ_ENABLE one ``ref_clk`` cycle later, and it is 0 while
the reference domain is in reset.

A pass is done when the sample port has sent as many stream-end beats as the pass has streams.
A frame of W x H samples with group size G has ``ceil(W / G) x ceil(H / G)`` groups. With more
than one group the pass has that many streams plus stream 0, and with one group it has stream 0
alone, because such a frame is coded wholly in the global section. For example, 300 x 200 at
G = 128 gives 3 x 2 groups and seven streams.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=========================================================  ====================================
case                                                       outcome
=========================================================  ====================================
START while STATUS.pass_busy or STATUS.core_in_reset is 1  ignored, access_error set
core register read while STATUS.core_in_reset is 1         acknowledged at once with 0,
                                                           access_error set
core enters reset while a core read waits                  acknowledged with 0 when
                                                           core_in_reset rises, access_error
                                                           set, unless the answer came first
W1C write and a new event on the same edge                 the bit stays 1
CTRL.core_reset or lock_lost while a pass runs             the pass is abandoned, pass_busy
                                                           clears, pass_done is not set
W1C of lock_lost while the PLL is still unlocked           lock_lost stays 1 and the core stays
                                                           in reset
flag arrives while the FIFO holds eight entries            the flag is dropped, flag_overflow
                                                           set; its stream-end beat still
                                                           carries the reason
flag arrives on the edge of a FLAG_POP of a full FIFO      both happen, the flag is kept
FLAG_POP while the FIFO is empty                           no effect
FLAG read while the FIFO is empty                          0 (valid bit 0)
two lanes report a flag in the same cycle                  both are kept, in either order;
                                                           the core offers its flag register to
                                                           the lanes in turn
=========================================================  ====================================

Flags are kept in the FIFO in the order they reached the reference domain. The flag FIFO, the
sticky bits and every RW register keep their values through a core reset.

Sharing inside the core
-----------------------

These rules are not visible at the ports one by one, but they decide what the ports show.

Setup unit and lane 0
  From START until the setup unit has built the tables, lane 0's bit reader, symbol decoder,
  table memory and tree memory are driven by the setup unit, and lane 0 itself waits. Lane 0 then
  decodes stream 0 from the bit where the setup unit stopped. Lanes 1 to 3 take group sections
  only after lane 0 has finished stream 0, so their samples never come before stream 0's last
  beat has left lane 0. A fault found by the setup unit is reported by lane 0 as the fault of
  stream 0.

Lanes and the merge unit
  Each lane hands its beats to a holding register of its own in the merge unit, and the merge
  unit serves those registers in turn as described under `Order`_. A lane is never refused for
  longer than the other lanes' beats ahead of it take to leave. Lane 0's palette writes go
  through a read-modify-write of the palette word, and a kind 3 beat is expanded only when no
  palette write is in progress, so every colour written before the beat is seen by it. The
  palette memory's clock gate opens while an expansion runs and in the read and write states of
  the read-modify-write, both known a cycle ahead from flops.

Failed pass
  A fault in the global section marks the pass as failed (CORE_STATE[5]). Until the next START,
  every group section of the pass is skipped and reported with reason 13, in the flag FIFO and
  on its stream-end beat.

Resets
------

``rst_n`` resets both domains. The core domain can also be reset alone, by CTRL.core_reset or by
a loss of PLL lock. The reference domain is never reset alone. No port takes or offers a
transfer while the logic behind it is in reset.

================  ==========================================  ==========================================
reset             reference domain                            core domain and stream ports
================  ==========================================  ==========================================
``rst_n`` low     registers to reset values, ``reg_ack``,     ``cs_tready``, ``cs_req`` and
                  ``reg_rdata`` and ``reg_irq`` 0 at once,    ``smp_tvalid`` 0 at once; PLL disabled
                  requests ignored
CTRL.core_reset   runs; STATUS.core_in_reset rises after two  ports fall at once, asynchronously, even
                  or three cycles, pass_busy clears, core     with the clock stopped; held while the
                  reads end with an error                     bit is 1
lock lost         runs; the lock_lost flag is set at once,    ports fall at once, asynchronously, even
                  and STATUS.lock_lost and core_in_reset      with the clock stopped; held until
                  read 1 two or three cycles later            lock_lost is cleared
================  ==========================================  ==========================================

A core reset empties the ingest, the lane FIFOs and the merge unit. Beats taken but not yet
decoded are lost, a stream being sent stops without its stream-end beat, a flag on its way to
the reference domain is either kept whole or lost, and the sample counter returns to 0. After
the reset the codestream port drops beats until the next global-section descriptor, so a pass
must start again from its global section. The writer behind the sample port must drop any
stream it holds open.

A core reset ends two to three core cycles after its cause goes away. ``cs_tready`` is still 0
in the first core cycle after that and 1 from the second, and ``cs_req`` shows the FIFOs' room
from the second cycle. STATUS.core_in_reset falls two to three ``ref_clk`` cycles after the
core reset ends, and a core register read seen from then on is answered normally. After
``rst_n`` rises, the register port answers a request seen at the fourth rising edge of
``ref_clk`` or later, because the reference reset synchronizer has three stages. The PLL is
then off and the core stays in reset until firmware has enabled the PLL, seen lock and cleared
CTRL.core_reset.

While the core is in reset, every toggle edge detector on both sides of the crossings loads its
synchronized input, and the core's own toggles are reset by ``rst_n`` alone, as are the read
answer and the flag report that cross beside them, so neither word changes while its toggle
crosses. A START, a read request or a flag report left over from before the reset is therefore
never taken as new afterwards.
