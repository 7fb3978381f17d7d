Decoding lane
=============

A lane (``edec_lane``, four copies) decodes one section at a time from its own input FIFO. On lane
0 the first section of a pass is the global section: the setup unit reads the tree and the entropy
codes from it, and the lane then decodes the rest as stream 0. Every other section is a group,
which the lane decodes once lane 0 has finished stream 0. For each stream the lane reads the group
header, derives the channel list, and then decodes the channels one sample at a time in raster
order. Samples leave eight to a beat on the lane's output to the merge unit, and the global
palette goes to the merge unit's palette memory instead. Bit-level behaviour is that of "Decoded
codestream subset", and the lane's output is the sample-port output that "Interface" specifies.

The lane holds the bit reader and the symbol decoder (described in "Entropy path"), the tree and
row memories, the header parser, the channel list, the sample loop with its property and predictor
unit and tree walker, the output packer and the section control. The symbol decoder holds the
table and window memories itself.

.. list-table:: Lane modules
   :header-rows: 1
   :widths: 30 70

   * - module
     - job
   * - ``edec_lane``
     - memories, second broadcast stage, setup-port muxes, frame registers, clock gate
   * - ``edec_lane_control``
     - section and stream sequence, flag report, end beat, skip
   * - ``edec_lane_header``
     - group header (``use_global_tree``, WP header, transform list)
   * - ``edec_lane_channels``
     - group rectangle, stream index, channel list and its checks
   * - ``edec_lane_loop``
     - sample loop, unpack, multiplier, offset and sum
   * - ``edec_lane_rows``
     - position, neighbours, edge rules, row memory port
   * - ``edec_lane_predict``
     - properties 0 to 14, predictors 0 to 13 without 6
   * - ``edec_lane_walker``
     - root node flops and the walk
   * - ``edec_lane_packer``
     - output beats, stream-end beat, palette writes

Ports
-----

Every port is on the core clock. Inputs marked *lane 0* are driven by the setup unit on lane 0 and
tied to 0 on lanes 1 to 3, whose matching outputs are left open.

.. list-table:: ``edec_lane`` ports
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``, ``scan_enable``
     - in
     - 1
     - core clock, synchronous reset, test enable of the clock gate
   * - ``in_valid``, ``in_ready``, ``in_data``, ``in_keep``, ``in_last``, ``in_desc``
     - in, out, in
     - 1, 1, 128, 16, 1, 1
     - beats from the ingest into the bit reader's FIFO
   * - ``in_room4``
     - out
     - 1
     - the FIFO has four or more free places
   * - ``out_valid``, ``out_ready``, ``out_data``, ``out_keep``, ``out_last``, ``out_user``
     - out, in, out
     - 1, 1, 128, 16, 1, 40
     - beats to the merge unit, with the sample port's fields
   * - ``pal_wr_valid``, ``pal_wr_index``, ``pal_wr_comp``, ``pal_wr_value``, ``pal_wr_ready``
     - out, in
     - 1, 8, 2, 16, 1
     - global palette writes to the merge unit
   * - ``bc_tree_we``, ``bc_tree_addr``, ``bc_tree_data``
     - in
     - 1, 8, 34
     - broadcast tree writes, first register stage
   * - ``bc_table_we``, ``bc_table_addr``, ``bc_table_data``
     - in
     - 1, 11, 39
     - broadcast table writes, first register stage
   * - ``bc_cfg_we``, ``bc_cfg_addr``, ``bc_cfg_data``
     - in
     - 1, 6, 16
     - broadcast code registers, first register stage
   * - ``pass_start``
     - in
     - 1
     - start of a pass, which also loads the frame geometry
   * - ``frame_width``, ``frame_height``, ``frame_channels``, ``group_dim_256``
     - in
     - 16, 16, 3, 1
     - frame geometry, taken at ``pass_start``
   * - ``tables_ready``
     - in
     - 1
     - the setup unit has written the tables of the pass
   * - ``setup_failed``, ``setup_reason``
     - in
     - 1, 8
     - *lane 0*: the setup unit flagged the global section, with its reason
   * - ``pass_failed``
     - in
     - 1
     - the global section of this pass was flagged
   * - ``global_done_in``, ``global_transforms_in``, ``global_transform_count_in``
     - in
     - 1, 50, 2
     - lane 0's ``global_done`` and stream 0's transform list, fed back to every lane
   * - ``global_done``, ``global_failed``
     - out
     - 1
     - stream 0 is finished, and whether it was flagged (lane 0's are used)
   * - ``global_transforms``, ``global_transform_count``
     - out
     - 50, 2
     - stream 0's transform list (lane 0's is used)
   * - ``busy``
     - out
     - 1
     - a section is open, or a beat, palette write or flag is waiting
   * - ``flag_valid``, ``flag_group``, ``flag_reason``, ``flag_global``, ``flag_ready``
     - out, in
     - 1, 16, 8, 1, 1
     - flag report, held until ``flag_ready``
   * - ``setup_active``
     - in
     - 1
     - *lane 0*: the setup unit masters the bit reader, symbol decoder, table and tree memories
   * - ``setup_consume``, ``setup_consume_bits``, ``setup_skip``
     - in
     - 1, 6, 1
     - *lane 0*: the setup unit's raw bit reads
   * - ``setup_start``, ``setup_op``, ``setup_cluster``
     - in
     - 1, 2, 5
     - *lane 0*: the setup unit's symbol decoder commands
   * - ``setup_table_ce``, ``setup_table_we``, ``setup_table_addr``, ``setup_table_wdata``, ``setup_table_rdata``
     - in, out
     - 1, 1, 11, 39, 39
     - *lane 0*: the setup unit's table memory port
   * - ``setup_tree_ce``, ``setup_tree_we``, ``setup_tree_addr``, ``setup_tree_wdata``, ``setup_tree_rdata``
     - in, out
     - 1, 1, 8, 34, 34
     - *lane 0*: the setup unit's tree memory port, read data one cycle after a read
   * - ``sec_active``, ``sec_kind``, ``sec_group``
     - out
     - 1, 4, 16
     - the bit reader's open section
   * - ``br_peek``, ``br_avail``, ``br_end``, ``br_overrun``
     - out
     - 32, 1, 1, 1
     - the bit reader's window and state
   * - ``sd_ready``, ``sd_done``, ``sd_value``, ``sd_flag``, ``sd_reason``
     - out
     - 1, 1, 32, 1, 8
     - the symbol decoder's result

The transform list has two entries of 25 bits, entry i in bits [25i+24:25i]: [0] palette, [4:1]
``begin_c`` (15 for anything larger), [10:5] RCT type or ``num_c`` (63 for anything larger),
[19:11] ``nb_colours`` (511 for anything above 256), [20] ``nb_deltas`` is not 0, [24:21]
``d_pred``.

Sections and streams
--------------------

The section control waits for the bit reader to open a section. A global section (descriptor kind
0) waits for ``tables_ready`` (or ``setup_failed``) and is then decoded as stream 0, and a group
section (kind 1) waits for ``global_done_in``. Any other kind is reported at once with reason 14.
Lane 0 takes ``tables_ready`` only after a ``pass_start``, because the global section may arrive
before START while ``tables_ready`` still holds the last pass's value. A stream then goes through
these steps, each of which can stop it with a fault:

1. The channel list starts its base list. A group divides its index by the number of groups in a
   row, which takes 16 cycles and gives the group's column as the remainder and its row as the
   quotient. When the frame fits one group, stream 0 has coded all its channels and the group's
   list is empty. Such a stream reads nothing, not even its header, and goes straight to step 6.
2. The header parser reads the group header and hands each transform to the channel list, which
   checks it and applies it.
3. The channel list marks the coded channels and finds the widest one, whose width goes to the
   symbol decoder as ``dist_width``.
4. A stream that codes no channel ends here. Otherwise ``use_global_tree`` = 0 is flagged
   (reason 3), and the symbol decoder reads the ANS state (op 1).
5. The sample loop decodes every coded channel, then the symbol decoder checks the final state
   (op 2).
6. The last partial beat and the stream-end beat are sent, the flag is reported, and the rest of
   the section is skipped.

A read past the section's end sets the bit reader's ``br_overrun``. The header parser checks it
before every field and the control checks it after the header, after op 1 and at every token, so
reason 12 falls on the field or sample that ran out of bits. ``br_overrun`` rises a cycle after
the consume, so a field that the parser rejects (too many transforms, a transform id of 2 or 3)
is flagged one cycle later, after that check.

Group header and channel list
-----------------------------

The header parser reads a U32 field in one cycle: the selector from the low two bits of the bit
reader's window and the chosen distribution's bits above it, consumed together. The WP header is
taken as one bit, and when that is 0 its 51 bits are skipped in two reads. The number of
transforms is read next, and more than two stop the parse with reason 14. Squeeze stops it with
reason 4 as soon as its id is read.

The channel list holds up to six entries. Sizes are kept to 9 bits and saturate at 511, which
keeps every compare with the group size (128 or 256) and with 256 exact. For stream 0 the base
list is the frame's channels. For a group it is built by applying stream 0's transform list (lane
0's, fed back to every lane) to the frame's channels, dropping the meta-channels and cropping the
rest to the group's rectangle. Each transform is registered and applied a cycle later, with the
checks in the order of "Decoded codestream subset": RCT type or ``d_pred``, a second transform of
the same kind, the channel range, the kinds, ``nb_deltas`` and then ``nb_colours`` (reason 11). A
palette puts its meta-channel at position 0 and keeps the first of its channels as the index
channel, and the tags follow the rules of the same document.

For example, a frame of 3 channels, 300 x 10, with group size 128 has three groups. Group 2 starts
at column 256 and has 44 x 10 samples, and its stream index (property 1) is 1 + 3 x 1 + 17 + 2 =
23.

The sample loop
---------------

One sample is in flight at a time, because W and the ANS state both feed the next sample. The
neighbours stay in flops for the whole sample and change only when the sample is finished, so
every step below starts from flops. The table shows a sample whose walk meets the root, two
decision nodes and a leaf.

.. list-table:: Loop cycles as built
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - C0
     - The loop issues the sample when the packer has room. Properties 4, 5 and 8 to 14, the
       compares of predictors 4 and 5 and two partial sums of predictor 13 are registered. The
       row memory writes the previous sample's word
   * - C1
     - The root (in flops) is compared and the next node's address goes to the tree memory. The
       row memory reads the word at x + 2, and the partial sums of predictor 13 are added
   * - C2
     - Node 2 is compared and node 3 read. The row word is registered
   * - C3
     - Node 3 is compared and the leaf read. Predictor 13 is completed with NEE and registered
   * - C4
     - The leaf's cluster goes straight from the tree memory to the symbol decoder, which reads
       its table in the same cycle. Predictor, multiplier and offset are registered
   * - C5 to C8
     - symbol decoder (alias select, multiply, renormalization, extra bits)
   * - C9
     - The value arrives: signed unpack, times (bits + 1), shift by log, overflow check. The
       leaf's prediction is selected and registered
   * - C10
     - Residual plus offset plus prediction gives the sample, which is checked against
       -65,536 to 65,535 and goes to the packer. The neighbours shift with the edge rules
       applied, and the next sample's C0 follows

A walk that meets n nodes takes n + 7 cycles, so a leaf at the root gives 8 cycles and every
deeper level one more. A property compare reads the property named by the node from the registered
set, or from the neighbour and position flops for properties 0 to 3, 6 and 7, and compares it with
the node's 21-bit split value. Greater goes to the left child. A node with property 15 stops the
walk with reason 2, and a leaf with predictor 6 (reason 1) or 14 and above (reason 14) stops it
before its token.

The last sample of a channel loads the next coded channel's size in its own C10, so channels and
rows follow each other with no gap. Each row's first two words are kept in flops (``start_word``)
when they are written, and the next row starts from them without a read. A row of one or two
samples therefore needs no bypass.

Multiplier overflow is found without a wide compare. The product of the unpacked value and (bits +
1) fits the 22-bit residual after the shift when its bits from 21 - log upwards all equal its
sign, and the mask of those bits is made from the leaf in C4. A value of 2^20 or more is out of
range whatever the prediction.

Row memory and neighbours
-------------------------

The row memory (256 x 34) holds one word a column: bits [33:17] are the row above and bits [16:0]
the row above that, both as 17-bit two's complement. In a sample's C1 the word at x + 2 is read,
which gives NEE for predictor 13 and, after the next two shifts, NE, N, NW and NN. In the C0 after
a sample its word is written at x with the sample as the row above and the sample's N as the row
above that. The read and the write of one sample never fall in the same cycle, so the single port
serves both.

The edge rules are applied when the neighbours shift, from the next position's flags. A missing
neighbour takes the value that "Decoded codestream subset" gives it (NE at the last column is N,
NEE at the last two columns is NE), and a new channel starts with every neighbour at 0. Property 8
takes the previous sample's property 9, which is 0 at the start of every row.

Output
------

The packer gathers eight samples into a beat. A full beat is held until the next sample of its
channel arrives, because only then is it known not to be the channel's last beat. A flagged sample
ends its channel early, and the samples before it must still end with ``out_last``. A channel's
last beat is sent in the cycle after its last sample. Beats go out through one output register,
and the loop waits only when a held beat meets an output register that the merge unit has not
emptied since the previous beat, which left at least 64 cycles earlier.

The tags follow the sample port's fields. The channel number is the channel's position in the
stream's list, the error and end bits are 0 on sample beats, and bit 16 of sample k is in
``out_user[32+k]``. Samples of the global palette's meta-channel are not sent. Each goes to the
merge unit as one palette write (colour x, component y, 16-bit value), and the loop waits while a
write is pending. A value outside 0 to 65,535 there is flagged with reason 14.

Flags
-----

A stream is flagged once, with its first fault. The lane then sends the samples of the faulty
channel that came before the fault (the last beat partial as needed), the stream-end beat with the
reason in ``out_data[7:0]`` and the error bit, and a flag report with the group index and the
global bit. The rest of the section is skipped as after any stream.

.. list-table:: Reasons raised by the lane
   :header-rows: 1
   :widths: 10 50 40

   * - reason
     - condition
     - found by
   * - 1, 2
     - a walk reaches predictor 6, or a node with property 15
     - walker, before the token
   * - 3
     - ``use_global_tree`` = 0 in a stream that codes a channel
     - control, after the channel list
   * - 4
     - a squeeze transform id
     - header parser
   * - 7, 8, 14
     - the symbol decoder's own faults, taken from ``sd_reason``
     - control, at ``sd_done``
   * - 10
     - a sample outside -65,536 to 65,535
     - loop, C10
   * - 11
     - a palette of more than 256 colours
     - channel list
   * - 12
     - ``br_overrun`` at a header field, after the header, after op 1, or at a token
     - header parser, control
   * - 13
     - a group of a pass whose global section was flagged
     - control, at ``global_done_in``
   * - 14
     - descriptor kind, group index, more than two transforms, transform id 3, the transform
       checks, a leaf predictor above 13, a global palette value outside 16 bits
     - control, channel list, header parser, walker, loop

A flag in the global section, from the setup unit or from stream 0, fails the pass. Lane 0 sets
``global_failed`` when it ends the global section with a reason other than 0, and raises
``global_done`` two cycles later, so that even a registered ``pass_failed`` is valid when the
groups see ``global_done_in``. When the setup unit flags the section (``setup_failed``), lane 0
reports it with ``setup_reason``, sends stream 0's end beat and skips the section. The setup unit
must then have dropped ``setup_active`` so that the lane's skip reaches the bit reader. Groups of
a failed pass are skipped without decoding and reported with reason 13.

``global_done`` and ``global_failed`` are cleared at ``pass_start`` and when lane 0 opens a global
section. Because the groups wait only for ``global_done_in``, the sections of a pass must not
reach the lanes before the previous pass is done.

Lane 0 and the setup unit
-------------------------

While ``setup_active`` is 1, the bit reader takes the setup unit's raw reads and skip, the symbol
decoder takes its commands and its table memory port, and the tree memory takes its port ahead of
the broadcast writes. The tree read data goes back on ``setup_tree_rdata`` one cycle after the
read. The root flops copy every write to node 0 from either writer one cycle after the memory, so
they always match it before a walk.

The walker owns the tree memory's port while it walks, which it knows from its own flops, so the
node step passes a single multiplexer on the way to the memory. Writes come only while the lane is
not decoding, and a write that met a walk would be lost.

The broadcast bus is registered a second time at the lane (``tree_we_q`` and the others) before it
writes the tree memory and goes on to the symbol decoder's table and code registers.

Clock gating
------------

All of the lane's flops run on one gated clock (``edec_clock_gate``). The gate is open in reset,
through a kit OR cell at the gate, so that no unknown value in the enable's logic can hold back
the synchronous reset. The enable is on while a section is open or the lane is busy, while a broadcast write is on either
register stage, while ``setup_active`` is 1, in the ``pass_start`` cycle, and while a beat or
palette write waits. It also stays on for 31 cycles after the last input beat, skip or busy cycle,
because the bit reader's FIFO can still hold the next section when the lane goes idle, and the bit
reader needs the clock to drop the rest of a skipped section and take the next descriptor.

Each memory has a second gate of its own inside its wrapper, below the lane's gate. Its enable is
made of flops on the lane clock and is 1 in every cycle in which the chip enable is 1, which each
wrapper asserts. Every memory gate is also open in reset.

.. list-table:: Memory clock gates of a lane
   :header-rows: 1
   :widths: 18 42 40

   * - memory
     - gate enable
     - accesses covered
   * - tree
     - ``first_read`` and ``walking`` of the walker, ``tree_we_q``, ``setup_phase``
     - the first node read after C1 when the root is a decision, every further node read, broadcast
       writes, the setup unit's reads
   * - rows
     - ``fetch`` (C1) and ``write_pending``
     - the read at x + 2 and the write of the finished sample
   * - table, window
     - see "Entropy path"
     - symbol reads, copies and the window's word writes

``setup_phase`` is a lane flop loaded with ``pass_start | setup_active``, so it covers every cycle
in which the setup unit may reach lane 0's memories. On lanes 1 to 3 it is on for one cycle a
pass.

Verification
------------

``tests/unit/lane/run.sh`` lints the lane and runs two testbenches in the simulator.

The sample-loop testbench (``tb_lane_loop``) runs ``edec_lane_loop`` with the tree and row
memories as arrays and a stand-in for the symbol decoder that answers every request five cycles
later, as the symbol decoder does for a literal. Its vectors come from ``make_vectors.py``, which
models properties, predictors and edge rules directly: random trees of one to six levels over
channels from 1 x 3 to 256 x 3 samples, a workload of three channels of 256 x 8 samples on a tree
whose every path has four nodes, and tokens that must be flagged with reason 10.

The lane testbench (``tb_lane``) runs a whole ``edec_lane`` with the bit reader and symbol decoder
on passes written by the reference model's stream writer, or taken from the case folders with
every section on the lane (``make_lane_case.py``). The expected beats are the model's, before the
merge unit's palette expansion. The setup unit is replaced by its results: the broadcast writes of the tree, the alias or prefix tables and the
code registers, and a read of the global section's bits before stream 0 through the setup port.
Every beat, palette write and flag is compared in order, with the merge unit's ``out_ready`` and
``pal_wr_ready`` low 40% of the time. A run with one corrupted expected beat must fail.

.. list-table:: Unit test results (``tests/unit/lane/run.sh``)
   :header-rows: 1
   :widths: 20 55 25

   * - run
     - content
     - result
   * - ``loop_workload``
     - 6,144 samples, four-node paths, rows 256 wide
     - 11.000 cycles a sample
   * - ``loop_1`` to ``loop_20``
     - random trees and channel sizes
     - pass, 9.0 to 12.1 cycles a sample
   * - ``range_*``
     - tokens 2^19, 2^21 and 2^18 + 1 at a random sample
     - reason 10 at that sample
   * - ``small``
     - stream 0 coding a 40 x 9 frame with a global RCT
     - pass
   * - ``groups``
     - four groups of a 150 x 140 frame, 42,000 samples
     - pass, 10.0 cycles a sample
   * - ``palette``
     - global palette of 12 colours, kind 3 groups
     - pass
   * - ``local``, ``locals``
     - local RCTs, a local palette
     - pass
   * - ``faults``
     - reasons 3, 4, 11, 12, 14 (final state, RCT type, deltas, channel range, group index)
     - pass
   * - ``leaves``
     - reasons 1 and 2 reached in a walk
     - pass
   * - ``failed``
     - a flagged global section, reason 13 on its groups
     - pass
   * - ``wide``
     - group size 256, L = 8, negative samples, predictors 7, 10 to 13
     - pass
   * - ``lz77``
     - LZ77 copies across rows
     - pass
   * - ``prefix``, ``prefix_lz77``
     - prefix codes, with and without LZ77
     - pass
   * - ``setup``
     - a tree of 511 nodes flagged by the setup unit (reason 5), reason 13 on its groups
     - pass
   * - ``one_group``
     - a group section of one byte sent for a frame that fits one group
     - only its stream-end beat, reason 0
   * - ``header_cut``
     - a transform count whose bits run past the section's end, a transform id of 3
     - reasons 12 and 14
   * - ``faults_stalled``
     - ``faults`` with ``out_ready`` low 98% of the time
     - pass
   * - ``workload``
     - two groups of 256 x 64 samples, four-node paths, with stream 0 and both headers
     - 360,581 cycles for 32,768 samples
   * - ``model_*``
     - the 30 case folders of ``tests/cases``, every section on this lane
     - pass

At 11 cycles a sample a lane decodes 850 / 11 = 77.27 Msamples/s in steady state. The whole
``workload`` run, with stream 0, two group headers, the ANS starts and final checks and the
stream-end beats, gives 32,768 x 850 / 360,581 = 77.24 Msamples/s. Row ends, channel ends and
output beats add no cycle.

A trial synthesis of one lane alone at the slow corner (ASAP7 SS RVT cells, 1,176 ps clock, 35 ps
uncertainty, 5% late derate, 200 ps on every port, the SRAMs from their typical-only views), on
the RTL that this document describes, gave the figures below. They are estimates, because the SRAM
views are typical only and nothing was placed. The synthesis tool's own estimate of the layout
buffers high-fanout nets, while its path report does not, so the last row is the more pessimistic
figure. A second run with the flow's cell choice (RVT, LVT and SLVT, without the thin cells) is
given in the last column.

.. list-table:: Trial synthesis of one lane
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - flat
     - modules kept
     - flow's cells
   * - cells (flops)
     - 24,275 (4,284)
     - 23,848 (4,285)
     - 21,504 (4,364)
   * - period by the layout estimate
     - 1,146 ps
     - 947 ps
     - 1,171 ps
   * - worst slack before buffering
     - +3 ps
     - +119 ps
     - −39 ps

The latest paths run from the neighbour flops into the registered properties and the partial sums
of predictor 13 (C0). With the flow's cells the worst paths before buffering run into the bit
reader from the setup unit's port, which the trial gives 200 ps of input delay. The tree node step
(tree memory output, property select, compare, next address) is not among the latest paths in any
of these runs. The flow's run keeps every register, as the flow does, which explains its higher
flop count.

.. list-table:: Cells by module (modules kept)
   :header-rows: 1
   :widths: 50 50

   * - module
     - cells
   * - ``edec_lane_predict``
     - 2,948
   * - ``edec_lane_channels``
     - 2,561
   * - ``edec_lane_rows``
     - 1,753
   * - ``edec_lane_loop``
     - 1,750
   * - ``edec_lane_packer``
     - 1,096
   * - ``edec_lane`` (broadcast stage, frame registers, muxes)
     - 740
   * - ``edec_lane_header``
     - 731
   * - ``edec_lane_walker``
     - 521
   * - ``edec_lane_control``
     - 299
   * - lane logic
     - 12,399
   * - ``edec_symdec``, ``edec_bitreader``
     - 7,133 and 4,316

The plan's estimate of 10,000 cells a lane is exceeded by a factor of about 2.4. The bit reader's
eight-beat FIFO of flip-flops alone holds more than 1,100 flops.

Limits
------

- The tree walk has no depth limit. A tree that loops (which the setup unit's breadth-first
  numbering cannot make) would hang the lane.
- The clock gate relies on the bit reader taking the next descriptor within 31 cycles of a skip.
  A FIFO-empty output of the bit reader would remove that assumption.
- The setup unit's tree port and ``setup_active`` reach the tree memory's pins through two
  multiplexers, and the setup unit's raw bit reads reach the bit reader's buffer directly, so
  they must come from flops near lane 0.
- A stale ``global_done`` would let a group start with the last pass's tables, so the sections
  of a pass must not reach the lanes before the previous pass is done.
