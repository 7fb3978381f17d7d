Setup unit
==========

The setup unit (``edec_setup``) decodes, once per pass, the part of the global section that
every lane needs before it can decode samples: the MA tree and the main entropy code. It has
no memory of its own. It reads the section through lane 0's bit reader, decodes the tree's
symbols with lane 0's symbol decoder, and uses lane 0's table memory as scratch for the codes
that only it needs. Every result (tree nodes, tables and code registers) goes to all lanes on
the broadcast bus. When the unit is done it raises ``tables_ready`` and lane 0 carries on with
stream 0 from the bit where the unit stopped.

The unit is split into five modules:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - job
   * - ``edec_setup``
     - sequence of the section, code headers, context maps, tree decoding, leaf patching, raw
       bit reads, broadcast and lane 0 ports, flags
   * - ``edec_setup_hist``
     - one ANS distribution (simple, flat or general form)
   * - ``edec_setup_alias``
     - one cluster's alias table, from the distribution in lane 0's memory
   * - ``edec_setup_scan``
     - downward scan of a cluster's frequencies for the alias build
   * - ``edec_setup_prefix``
     - one prefix code (simple or complex form) and its 64-entry table

Ports
-----

All ports are on ``clk_core``. Outputs come from flops except ``setup_table_we`` and
``setup_table_wdata``, which are tied to 0 because the unit never writes lane 0's table on its
own port.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 48

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - core clock, synchronous reset
   * - ``pass_start``
     - in
     - 1
     - pulse from the synchronized start toggle
   * - ``setup_active``
     - out
     - 1
     - the unit owns lane 0's bit reader, symbol decoder and memories
   * - ``tables_ready``
     - out
     - 1
     - the unit has finished, held until the next ``pass_start``
   * - ``setup_failed``
     - out
     - 1
     - with ``tables_ready``: the global section is flagged
   * - ``setup_reason``
     - out
     - 8
     - reason code of that flag
   * - ``sec_active``
     - in
     - 1
     - lane 0's bit reader has a section open
   * - ``sec_kind``
     - in
     - 4
     - kind from that section's descriptor (0 for the global section)
   * - ``br_peek``
     - in
     - 32
     - next bits of the section (only [15:0] are used)
   * - ``br_avail``
     - in
     - 1
     - the peek is valid and a consume is taken
   * - ``br_overrun``
     - in
     - 1
     - a consume went past the section's end
   * - ``setup_consume``
     - out
     - 1
     - raw read request, held until ``br_avail``
   * - ``setup_consume_bits``
     - out
     - 6
     - bits to consume, 0 to 16
   * - ``sd_ready``
     - in
     - 1
     - lane 0's symbol decoder is idle
   * - ``sd_done``
     - in
     - 1
     - result of the last command
   * - ``sd_value``
     - in
     - 32
     - decoded value
   * - ``sd_flag``
     - in
     - 1
     - the command found a fault
   * - ``sd_reason``
     - in
     - 8
     - reason code of that fault
   * - ``setup_start``
     - out
     - 1
     - command strobe, held until ``sd_ready``
   * - ``setup_op``
     - out
     - 2
     - 0 value, 1 stream start, 2 final-state check
   * - ``setup_cluster``
     - out
     - 5
     - cluster of a value command
   * - ``setup_table_ce``
     - out
     - 1
     - read of lane 0's table memory
   * - ``setup_table_we``
     - out
     - 1
     - 0
   * - ``setup_table_addr``
     - out
     - 11
     - read address
   * - ``setup_table_wdata``
     - out
     - 39
     - 0
   * - ``setup_table_rdata``
     - in
     - 39
     - macro output, one cycle after the read
   * - ``setup_tree_ce``
     - out
     - 1
     - read of lane 0's tree memory
   * - ``setup_tree_addr``
     - out
     - 8
     - read address
   * - ``setup_tree_rdata``
     - in
     - 34
     - macro output, one cycle after the read
   * - ``bc_tree_we``, ``bc_tree_addr``, ``bc_tree_data``
     - out
     - 1, 8, 34
     - tree node write to every lane
   * - ``bc_table_we``, ``bc_table_addr``, ``bc_table_data``
     - out
     - 1, 11, 39
     - table entry write to every lane
   * - ``bc_cfg_we``, ``bc_cfg_addr``, ``bc_cfg_data``
     - out
     - 1, 6, 16
     - code register write to every lane

The broadcast bus is registered once in the unit and once more at the top of each lane column,
so a write reaches the macros two cycles after the unit decides it. The unit's own reads of lane
0's memories pass two flops in the unit and none in the lane, so a read and a write decided in
the same cycle would meet at the macro. The unit therefore never decides both in one cycle, and
nothing else arbitrates lane 0's ports while ``setup_active`` is 1. Read data is captured in the
unit, four cycles after the read is decided. Before any command to the symbol decoder, and
before ``tables_ready``, the unit waits four cycles so that every write has landed.

Sequence
--------

After ``pass_start`` the unit waits for ``sec_active`` and then reads, in the order of the
codestream subset document:

1. The LfChannelDequantization bit, and 48 bits more when it is 0.
2. The global tree bit. A 0 flags reason 3.
3. The tree's entropy code with 6 contexts: LZ77 bit, context map, prefix bit, L, one hybrid
   config a cluster and the distributions. Its tables go to lane 0's table memory from address
   0 on, and its registers to the code registers.
4. The tree, one node at a time. A leaf takes five symbols (property, predictor, offset,
   multiplier log and bits) and a decision node two. Each node is written to every lane's tree
   memory at its index as soon as its last symbol is in. A leaf holds its context number (the
   leaf's decoding order) where the cluster will go. A stream start comes before the first
   symbol and a final-state check after the last.
5. The main code with one context a leaf, plus one for LZ77 distances when it enables LZ77.
   Its context map is decoded before its distributions, and each value patches the next leaf
   (see `Leaf patching`_). The code's registers and tables then replace the scratch ones.

A coded context map has its own entropy code with one context, read inside step 3 or 5. It is
built in lane 0's table memory from address 0, like the tree's code, and decoded with lane 0's
symbol decoder. When it is done the outer code continues with its prefix bit.

Raw reads take two cycles: the request flop rises, the consume is taken in a cycle where
``br_avail`` is 1, and the requester uses the masked peek in that cycle. A read of 0 bits
completes without a consume. A command to the symbol decoder takes about ten cycles from one
``sd_done`` to the next, of which the decoder's own five are the largest part.

Code registers
~~~~~~~~~~~~~~

For every code the unit writes the cluster configs as it reads them (address c holds
split_exponent in [3:0], msb_in_token in [7:4], lsb_in_token in [11:8]), then the four words
at 0x20 to 0x23 after the last config. Word 0x20 holds L in [3:0] (15 for a prefix code), the
prefix bit in [4], LZ77 in [5] and the distance cluster in [12:8]. Words 0x21 to 0x23 hold
min_symbol, min_length and the LZ77 length config of the main code, and 0 for the other codes.
Unused bits are 0.

ANS distributions
~~~~~~~~~~~~~~~~~

Cluster c of a code with log_alpha_size L owns table entries (c << L) to (c << L) + 2^L - 1.
The distribution is read into these entries first and the alias table is then built over them.
A general distribution longer than 2^L, which is flagged once its counts are read, keeps its
extra positions in the entries that follow, so that it reads the same bits as the model.

A simple or flat distribution is written straight as frequencies in bits [37:25], one entry a
cycle for positions below its length. A flat one needs 4096 / n first, which a restoring
divider gives in 13 cycles. A distribution with one symbol of frequency 4,096 is not written
at all, because its alias table is a plain fill.

The general form has all log-counts first and then all count bits, so it takes two passes.
The first pass decodes each log-count from the peek (three bits, and one more read for the
longer codes) and writes it to the position's entry. An RLE code writes its run length instead,
with bit 4 set, and skips the positions of the run. The second pass reads the entries back in
position order with one read ahead, takes the count bits and writes each count in bits
[37:25]. The omitted position is written last, as 4,096 less the sum of the others.

Alias tables
~~~~~~~~~~~~

The standard builds the table with two stacks, overfull and underfull, filled in index order.
Each step pops the top of both, fills the underfull bucket from the overfull one, and pushes
the overfull bucket back on one of the stacks. Two facts make stacks unnecessary:

- The overfull stack only ever receives the bucket just popped from it, so its buckets are
  used strictly in decreasing index order.
- A bucket pushed on the underfull stack is popped again in the very next step, so it never
  needs more than one register.

The unit therefore walks the overfull buckets and the underfull (and full) buckets with two
scanners that read the frequencies from the top index down, and keeps one pending register for
a bucket that has just turned underfull. Buckets at or above the distribution's length are
known to be empty and are not read. Every bucket is complete when it is used, so each is
written once, in its final form, on the broadcast bus. The scratch and final forms keep the
frequency in the same field, so the scanners may read a bucket that has already been finished.
The table port takes one access a cycle: a final write has priority, then the overfull scan,
then the underfull scan. Each scanner keeps up to four results in a small FIFO.

For example, at L = 5 with frequencies 4,000 and 96, the overfull scan finds bucket 0 and the
underfull scan finds buckets 31 down to 2 (frequency 0) and then bucket 1. Buckets 31 to 2 are
written with cutoff 0 and alias symbol 0 while bucket 0 falls from 4,000 to 160. Bucket 1 then
takes its last 32 positions and bucket 0, left with exactly 128, is written as full. This is the
table of the codestream subset document.

Prefix codes
~~~~~~~~~~~~

With a prefix code the configs are read with log_alpha_size 15, and each cluster owns 64
entries. The config and, after all configs, the alphabet size of each cluster wait in entries 5
and 6 of its own range, because the standard sends all sizes before any code. A size above 64
flags reason 9. For each cluster the unit reads both back, clears them, and reads the code.

The code lengths go into a register file of 64 lengths. A simple code writes its one to four
lengths. A complex code first reads the code-length code lengths with the fixed code, gives the
18 code-length symbols canonical codes, and then matches the peek against all 18 codes at once
to read each symbol's length, or a repeat. The per-length records of entries 0 to 4 come from
the counts in 15 cycles. The slots come from one pass over the length file for each length that
has codes, which gives the symbols in canonical order. Slots are paired and written two to an
entry. Each slot carries the symbol's nbits codes, computed from the cluster's config and, for
the main code, from the LZ77 settings. A code with one symbol, or an alphabet of one, sets the
single flag in entry 0 and writes its symbol to slot 0.

Leaf patching
-------------

Leaves are numbered in decoding order, and nodes are stored in decoding order too, so the k-th
leaf in node order has context k. While the main code's context map is decoded, each value k
(after the inverse move-to-front step when the map uses it) starts a scan of lane 0's tree
memory from the last patched node up to the next leaf, which is then written to every lane with
the cluster in bits [29:25] and 0 in [32:30]. The extra context of LZ77 distances gives the
distance cluster instead. No copy of the context map is kept. The move-to-front list holds only
32 entries, because any value of 32 or more makes a cluster number of 32 or more, which is
flagged anyway. The tree's own context map (6 contexts) is kept in registers, and a coded map's
code always has one cluster.

The setup unit's reads of lane 0's tree and table memories need no gate enable of their own. Lane
0 keeps both memory gates open from the cycle after ``pass_start`` until the cycle after
``setup_active`` falls (its ``setup_phase`` flop), and the tree word is taken ``LATENCY`` cycles
after its read, which the unit asserts.

Flags
-----

A flag stops the unit. It drops its writes and requests, waits four cycles, and raises
``tables_ready`` with ``setup_failed`` and the reason. Lane 0 then reports the flag as the fault
of stream 0, with the error tag on its stream-end beat, and skips the rest of the section, and
the pass fails. The unit flags:

====== =====================================================================================
reason condition
====== =====================================================================================
3      the global tree bit is 0
5      a 257th node would be decoded
6      the main code has more than 32 clusters, or clusters x 2^L above 2,048
9      a prefix alphabet above 64 symbols
12     ``br_overrun``: the section ended before the unit was done
14     a first descriptor that is not the global section, LZ77 in the tree's or a map's code,
       an invalid hybrid config, an invalid distribution (equal simple symbols, shift above 13,
       no omitted symbol, an RLE code right after the omitted position, a sum of 4,096 or
       more, a length above 2^L), an invalid prefix code
       (symbols out of the alphabet or repeated, an incomplete or overfull code, a repeat past
       the alphabet), a context map value of 256 or more or an unused cluster, a property above
       255, a leaf out of range, and faults that lane 0's symbol decoder reports (extra bits of
       32 or more, a bad final state)
====== =====================================================================================

The checks are made at the same points of the section as in the reference model, so a section
with several faults gives the reason of the first one the model meets. The first
fault of a section is kept. A read past the end shows ``br_overrun`` a cycle after its consume,
so a fault that the read's zero bits trip in that cycle gives way to reason 12, and checks that
fire later on such bits leave the reason unchanged.

Cycle cost
----------

The figures below come from the unit testbench (``tests/unit/setup/run.sh``), with a bit reader
that is always ready and a symbol decoder that answers five cycles after each command.

=============================================== ==============================================
work                                            cycles
=============================================== ==============================================
raw read of up to 16 bits                       2
tree node                                       about 10 a symbol, 2 to 5 symbols a node
leaf patch                                      about 6 a node scanned
ANS log-count                                   2 to 4
ANS count                                       4 (one read ahead, latency bound)
alias build                                     about 2.5 an entry, 1 an entry for one symbol
prefix code of n symbols, alphabet a            about 3n to read, 20 for the records, a for each
                                                length in use for the slots
=============================================== ==============================================

Whole passes, from ``pass_start`` to ``tables_ready``:

============================================================ =========
case (section as the testbench writes it)                    cycles
============================================================ =========
3 nodes, one cluster at L = 5                                773
31 nodes, tree code at L = 5, 5 clusters at L = 7            4,766
29 nodes, coded maps, 9 clusters at L = 6                    4,962
17 nodes, 6 prefix clusters                                  1,668
41 nodes, tree code at L = 8, 8 clusters at L = 8            12,035
21 nodes, 8 clusters at L = 8 with long distributions        13,678
============================================================ =========

A typical code, around 30 nodes and 2,048 entries or fewer, is set up in about 5,000 to 14,000
cycles, 6 to 16 us at 850 MHz. A group of 256 x 256 samples takes about 720,000 cycles in a lane,
so setup adds about 1 to 2% to a pass of one group and less to larger frames. The largest
part is the alias build, which needs one write for every entry and a read for every entry
below the distribution's length, twice for those scanned by both scanners.

Verification
------------

The unit testbench puts the unit between behavioural models of lane 0's bit reader, symbol
decoder (rANS on the contract entry format, and the prefix search on the published layout),
the lane column register and lane 0's memories. A generator writes global sections with a
random tree, tree codes and main codes (simple, flat and general ANS distributions with RLE,
L = 5 to 8, simple and complex prefix codes, simple and coded context maps with and without
move-to-front, LZ77), and the reference model reads each section back before the testbench
uses it. The testbench checks every tree value the symbol decoder returns, every tree node,
every table entry that the formats define, the code registers, the final bit position and the
flag. It also checks that no table or register write reaches lane 0 while its symbol decoder
is busy and that no read meets a write at a macro. Each case runs with the bit reader always
ready and with 25% of its cycles not ready. Four runs start a second pass after a first one
that failed (reasons 6, 12 and 14) or succeeded, and one run with a corrupted expectation must
fail.
The fixed cases cover reasons 3, 5, 6 (entries and clusters, among them 16 clusters at L = 8
and 32 at L = 7), 9 and 14 (leaf predictor, leaf offset, LZ77 in the tree's code, unused
cluster, an RLE code right after the omitted position, equal simple symbols, an overfull prefix
code made by a repeat run, general distributions longer than 2^L), and 71 sections cut short at
points spread over the tree's code, the tree and the main code give reason 12 as the model does.
Two more are cut inside the LfChannelDequantization values and before the last bit of a complex
prefix code's lengths.
