Entropy path
============

Each lane reads its section through a bit reader and turns the bits into values with a symbol
decoder. The bit reader (``edec_bitreader``) holds the lane's input FIFO and an 80-bit buffer,
and it shows the next 32 bits of the section to whoever reads. The symbol decoder
(``edec_symdec``) decodes one value at a time with rANS or prefix codes, applies the hybrid
integer rule and runs LZ77 copies through a 1,024-value window. It holds the lane's table memory
(2048 x 39) and window memory (256 x 64). Bit-level behaviour is that of ISO/IEC 18181-1,
Annex C, as the codestream subset document describes it.

In lane 0 the setup unit uses both: it reads raw bits through the bit reader and decodes the
tree's and the context map's symbols with the symbol decoder, using codes that it builds in lane
0's table memory.

Bit reader
----------

Beats from the ingest wait in an eight-beat FIFO of flip-flops. A descriptor beat opens a
section, and the bit reader then cuts the section's data beats into 32-bit words, with the bytes
that ``in_keep`` leaves out set to 0. A word is appended to the buffer in every cycle in which
fewer than 48 bits are buffered and no consume is taken, so after a consume the buffer holds 48
bits again within two free cycles as long as the FIFO has data. The 48 bits let the symbol
decoder take 16 bits in one cycle and up to 32 in the next.

A reader sees ``br_peek``, the next 32 bits with the first bit of the stream in bit 0, and may
take 0 to 32 of them in a cycle in which ``br_avail`` is 1. ``br_avail`` says that the peek is
complete: 32 bits are buffered, or the rest of the section is. Past the section's last byte the
peek reads 0. The bit reader never takes the beat after the one marked ``in_last``, so the next
section's descriptor stays in the FIFO until the lane skips.

A consume of more bits than the section still has sets ``br_overrun``, which stays set until the
next descriptor. The lane reports it as reason 12. ``br_end`` is 1 when exactly every bit of the
section has been taken.

A skip drops the buffer and the FIFO's beats up to and including the section's last one, and
the next descriptor is then taken. The lane skips at the end of every section, also after a
stream that decoded without fault, because a section may carry padding after its stream. A data
beat that reaches the FIFO head while no section is open is dropped.

.. list-table:: Bit reader ports
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``
     - in
     - 1
     - core clock, synchronous reset
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - beat handshake with the ingest; ``in_ready`` is 0 when the FIFO is full
   * - ``in_data``
     - in
     - 128
     - section bytes, byte 0 in [7:0], or the descriptor fields
   * - ``in_keep``
     - in
     - 16
     - valid bytes, the low ones
   * - ``in_last``, ``in_desc``
     - in
     - 1
     - last data beat of the section; descriptor beat
   * - ``in_room4``
     - out
     - 1
     - four or more free FIFO places
   * - ``sec_active``
     - out
     - 1
     - a section is open
   * - ``sec_kind``, ``sec_group``
     - out
     - 4, 16
     - descriptor [3:0] and [31:16] of the open section
   * - ``br_peek``
     - out
     - 32
     - next section bits
   * - ``br_avail``
     - out
     - 1
     - peek complete, a consume is taken in this cycle
   * - ``br_end``, ``br_overrun``
     - out
     - 1
     - every bit taken; a consume went past the end
   * - ``sd_consume``, ``sd_consume_bits``
     - in
     - 1, 6
     - consume request of the symbol decoder
   * - ``lane_consume``, ``lane_consume_bits``, ``lane_skip``
     - in
     - 1, 6, 1
     - raw reads and skip of the lane
   * - ``setup_active``
     - in
     - 1
     - the setup unit's raw port replaces the lane's
   * - ``setup_consume``, ``setup_consume_bits``, ``setup_skip``
     - in
     - 1, 6, 1
     - raw reads and skip of the setup unit

A consume request is held until a cycle with ``br_avail`` = 1, in which it is taken, and the next
cycle's peek starts after the taken bits. The symbol decoder's request wins over a raw one, but
the two never meet, because a raw reader waits until the symbol decoder is idle. Requests should
come from flip-flops, since the request bits drive the buffer's shifter. For the same reason the
bit reader registers ``setup_active`` for its raw port, which therefore belongs to the setup
unit from the cycle after ``setup_active`` rises until the cycle after it falls.

From a descriptor at the FIFO head, ``sec_active`` rises one cycle later and ``br_avail`` about
three cycles after that. Skipping a section that has all its beats in the FIFO takes one cycle a
beat.

Symbol decoder
--------------

A command starts in a cycle in which ``sd_ready`` is 1 and ends with a one-cycle ``sd_done``.
A value command takes its cluster with the start, and the lane gives it straight from the leaf
that its tree memory returns, because the first table read goes out in the same cycle. The
stages follow the lane's sample loop:

.. list-table:: Stages of a value
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - rANS
     - prefix code
   * - C4
     - start, table read at (cluster << L) + (state[11:0] >> (12 - L))
     - start, the next 15 bits are taken, read of entry 0
   * - C5
     - position against the cutoff gives the symbol and slot offset, read of the symbol's own
       frequency at (cluster << L) + symbol
     - three lengths compared, read of the length group's entry
   * - C6
     - frequency times state[31:12] in three partial products, and the token's nbits
     - code length and canonical index, read of the symbol slot
   * - C7
     - new state, renormalization decision, value head and extra-bit count. With 16 or more
       extra bits, 16 bits are taken ahead
     - the code bits are taken. Value head and extra-bit count from the slot
   * - C8
     - the other renormalization and extra bits taken in one consume
     - extra bits taken in one consume
   * - C9
     - ``sd_done`` with the value
     - ``sd_done`` with the value

The next value's table read needs the new state only at its own C4, so the multiply is not on
the sample-to-sample path. Every step from one memory read to the next is one register stage.

``sd_done`` therefore comes five cycles after the start, and ``sd_ready`` is 1 again in the same
cycle, so the next command may start there. Each cycle in which C7 or C8 (and for prefix codes
C4) waits for ``br_avail`` adds one.

A value can need 47 bits (16 renormalization bits and 31 extra bits) or 46 (a 15-bit code and 31
extra bits), more than the peek shows. The C7 take moves the reader on first, so that C8 needs
at most 31 bits. A prefix code takes its code bits there, which C4 has already registered. An
ANS value takes 16 bits there when its nbits, known from C6, is 16 or more. These are the
renormalization bits when the new state needs them and otherwise the first 16 extra bits, and C8
then takes nbits or nbits - 16 bits and puts the value together from the C7 peek and its own.
An ANS value with fewer extra bits takes everything in C8, at most 16 + 15 bits. With the buffer
at 48 bits before C7, neither take waits, so at one value every 11 cycles from a source at full
rate every value takes five cycles, whatever its width.

``sd_value`` is valid with ``sd_done`` and is held until the next start. During an LZ77 length
command it holds the copy length.

.. list-table:: Symbol decoder ports
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``
     - in
     - 1
     - core clock, synchronous reset
   * - ``lane_start``, ``lane_op``, ``lane_cluster``
     - in
     - 1, 2, 5
     - command of the lane: op 0 value, 1 stream init, 2 final-state check
   * - ``lane_dist_width``
     - in
     - 16
     - the stream's dist_width, taken with op 1
   * - ``setup_active``
     - in
     - 1
     - the setup unit's command port and table port replace the lane's
   * - ``setup_start``, ``setup_op``, ``setup_cluster``
     - in
     - 1, 2, 5
     - command of the setup unit (its dist_width is 0)
   * - ``sd_ready``
     - out
     - 1
     - idle, a start is taken
   * - ``sd_done``, ``sd_value``
     - out
     - 1, 32
     - end of a command, and its value
   * - ``sd_flag``, ``sd_reason``
     - out
     - 1, 8
     - the command found a fault, and its reason code
   * - ``br_peek``, ``br_avail``
     - in
     - 32, 1
     - from the bit reader
   * - ``sd_consume``, ``sd_consume_bits``
     - out
     - 1, 6
     - to the bit reader
   * - ``bc_cfg_we``, ``bc_cfg_addr``, ``bc_cfg_data``
     - in
     - 1, 6, 16
     - broadcast register writes
   * - ``bc_table_we``, ``bc_table_addr``, ``bc_table_data``
     - in
     - 1, 11, 39
     - broadcast table writes
   * - ``setup_table_ce``, ``setup_table_we``, ``setup_table_addr``, ``setup_table_wdata``
     - in
     - 1, 1, 11, 39
     - the setup unit's own access to this lane's table memory
   * - ``setup_table_rdata``
     - out
     - 39
     - table read data, valid in the cycle after a read

Op 1 starts a stream. It empties the LZ77 window and any copy, takes dist_width and, for an
ANS code, waits for ``br_avail``, loads the 32-bit state from the peek and consumes 32 bits. For a
prefix code it reads nothing and sets the state to 0x130000. Op 2 ends a stream, and its
``sd_flag`` is 1 with reason 14 when the state is not 0x130000. Prefix codes always pass.

The table memory's clock gate opens on ``start_possible``, a flop term of the lane that is 1
wherever a start may come (a leaf possible in the walk, a pending request, or the setup phase),
on ``table_step``, a flop loaded with the steps that read the table in the next cycle (S_READ,
S_SELECT, and S_MULTIPLY of a prefix code), and on the broadcast write flop.

A table write, from the broadcast bus or the setup unit's port, must not reach a lane while its
symbol decoder is busy. The decoder's read takes the memory port in that cycle and the write is
lost. Register writes are also made only while the decoder is idle.

Entropy code registers
~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps one entropy code in registers, written by the broadcast bus: during setup the
tree's code, then the context map's code, then the main code. All reset to 0, and addresses
0x24 to 0x3F are ignored.

.. list-table:: Register map of ``bc_cfg_*``
   :header-rows: 1
   :widths: 16 22 62

   * - address
     - name
     - fields
   * - 0x00 + c
     - CLUSTER_CONFIG[c]
     - [3:0] split_exponent, [7:4] msb_in_token, [11:8] lsb_in_token of cluster c (0 to 31)
   * - 0x20
     - CODE
     - [3:0] log_alpha_size L (5 to 8, for ANS), [4] use_prefix_code, [5] lz77.enabled,
       [12:8] distance cluster, the cluster of the code's last context
   * - 0x21
     - LZ77_MIN_SYMBOL
     - [15:0] lz77.min_symbol
   * - 0x22
     - LZ77_MIN_LENGTH
     - [15:0] lz77.min_length
   * - 0x23
     - LZ77_LENGTH_CONFIG
     - the LZ77 length config, laid out as CLUSTER_CONFIG

rANS tables
~~~~~~~~~~~

An ANS cluster holds 2^L entries at (cluster << L) + i, in the layout of the interface document:
cutoff in [12:0] below the alias symbol, the alias offset in [24:13] and the own frequency of
symbol i in [37:25]. The decoder reads entry i and, in the next cycle, the entry of the chosen
symbol for its frequency. It computes the new state as freq x (state >> 12) + slot, and takes 16
more bits when the state is below 2^16. For example, at L = 5 a state whose low 12 bits are 200
reads bucket 1 at position 72.

Prefix tables
~~~~~~~~~~~~~

A prefix cluster has 64 entries at (cluster << 6) + e. The code is canonical, as in Brotli:
codes are assigned by increasing length, and within a length by increasing symbol, and the
first bit read is the code's most significant bit. Codes are at most 15 bits long, alphabets
have at most 64 symbols, and a code must be complete unless it has a single symbol.

For each length l from 1 to 15, with count[l] codes of that length, the setup unit forms

- first[1] = 0 and first[l] = (first[l-1] + count[l-1]) << 1,
- limit[l] = first[l] + count[l],
- base[l], the number of codes shorter than l,

and writes a 12-bit record: u[l] = 2^l - limit[l] in [5:0] and off[l] = (base[l] - first[l])
mod 64 in [11:6]. u[l] counts the l-bit prefixes that no code of length l or less uses. Each of
them holds two or more longer codes, so u[l] is at most 32 for a complete code of 64 symbols,
and six bits hold it.

.. list-table:: Prefix cluster layout
   :header-rows: 1
   :widths: 12 18 18 18 34

   * - entry
     - [11:0]
     - [23:12]
     - [35:24]
     - other bits
   * - 0
     - record of 4
     - record of 8
     - record of 12
     - [36] single-symbol code, [38:37] 0
   * - 1
     - record of 1
     - record of 2
     - record of 3
     - 0
   * - 2
     - record of 5
     - record of 6
     - record of 7
     - 0
   * - 3
     - record of 9
     - record of 10
     - record of 11
     - 0
   * - 4
     - record of 13
     - record of 14
     - record of 15
     - 0
   * - 5 to 31
     - unused, 0
     -
     -
     -
   * - 32 to 63
     - two symbol slots an entry
     -
     -
     - slot 2j in [18:0], slot 2j + 1 in [37:19], [38] 0

The symbols are stored in canonical order, slot k for the k-th code, at entry 32 + (k >> 1).
A single-symbol code sets entry 0 bit 36 and puts its symbol in slot 0. It takes no bits.

.. list-table:: Symbol slot
   :header-rows: 1
   :widths: 16 84

   * - bits
     - content
   * - [5:0]
     - the symbol (token)
   * - [6]
     - LZ77 length symbol: lz77.enabled and token >= min_symbol
   * - [12:7]
     - nbits code for a value: with [6] set, from the LZ77 length config and t = token -
       min_symbol, else from the cluster's config and t = token
   * - [18:13]
     - nbits code from the cluster's config and t = token, used when the cluster is decoded as
       the distance cluster (then [6] is ignored)

The nbits code is 63 when t < 2^split_exponent, which means the value is t itself. Otherwise it
is split_exponent - (msb + lsb) + ((t - 2^split_exponent) >> (msb + lsb)), held at 62. A code of
32 to 62 is flagged with reason 14. The setup unit computes it ahead because a prefix symbol is
known only in C7, one cycle before its extra bits are read, which leaves no time to derive it.

The decoder searches a code as follows. Let v be the next 15 bits reversed (the first bit read
in v[14]), w = ~v, and w_l and v_l their top l bits. Length l fits when w_l >= u[l], which is the
same as v_l < limit[l], and the code length is the smallest l that fits. In C5 entry 0 gives
the group g = 0 if length 4 fits, else 1 if 8 fits, else 2 if 12 fits, else 3. In C6 entry
1 + g gives the length: the first of 4g + 1, 4g + 2 and 4g + 3 that fits, else 4g + 4 (15 for
g = 3). Its record gives the slot k = (v_l + off[l]) mod 64, which is read in C6.

For example, symbols 0, 1, 2 and 3 with lengths 1, 2, 3 and 3 get the codes 0, 10, 110 and 111.
Then count is 1, 1 and 2 for lengths 1 to 3, limit is 1, 3 and 8, u is 1, 1 and 0 (and 0 for
every longer length), and off is 0, 63 and 60. The bits 1, 1, 0 give v = 110 followed by 12 more
bits. Length 4 fits (u[4] = 0), so g = 0. w_1 = 0 and w_2 = 0 are below 1, and w_3 = 1 fits,
so the length is 3 and k = (6 + 60) mod 64 = 2, which is symbol 2.

Hybrid integers
~~~~~~~~~~~~~~~

The value of a token is computed as in the codestream subset document. With h = msb + lsb the
decoder forms the value's head ((1 << h) | (t & (((1 << msb) - 1) << lsb))) << nbits, together
with the token's low lsb bits, in C7, and ORs in the extra bits, shifted left by lsb, in C8.
Values are 32 bits wide.

LZ77
~~~~

With LZ77 enabled, a token of min_symbol or more is a length. The decoder then decodes a second
symbol with the distance cluster, turns it into a distance (the 120 special distances use the
stream's dist_width), limits it to the number of values decoded in the stream, and returns the
first copied value. Every value that a value command returns, decoded or copied, goes into the
window. Later value commands return the copy's further values without reading bits. The first
value of a copy comes 21 cycles after the start when no bits are waited for, and each further
one in 5 cycles.

The window holds 1,024 values of 16 bits, four to a memory word. Values are gathered in
flip-flops until a word is complete, because the memory has no write mask, and the complete word
then waits in a pending register until the port is free. Copy reads have priority on the port. A
copy source that is still in the gather flip-flops or in the pending word is read from there,
which is the usual case at distances 1 to 7. The window memory's clock gate opens while a pending
word waits, in the copy step, and while ``copy_running`` (a flop copy of a running copy) meets
``start_possible``.

The decoder raises these flags with ``sd_done``:

.. list-table:: Symbol decoder flags
   :header-rows: 1
   :widths: 12 88

   * - reason
     - condition
   * - 7
     - an LZ77 distance above 1,024 after it is limited to the decoded count
   * - 8
     - a decoded value above 65,535 with LZ77 enabled
   * - 14
     - nbits of 32 or more, an LZ77 distance of 0 (a copy at the stream's start), or a final
       state other than 0x130000

A command with a fault still ends normally, and its value is not defined. The first fault of a
command is reported. An LZ77 length with 32 or more extra bits ends its command at once, without
the distance, so that no bits are read behind the fault. Reason 12 is the lane's, from
``br_overrun`` at ``sd_done``.

Verification
------------

The bit reader testbench sends random sections (1 to 300 bytes, some of whole beats, with stray
beats between sections) with random gaps, and reads them with random consumes of 0 to 32 bits
through both raw ports and the symbol decoder's port. It checks every peek bit against the
section, ``br_end``, overruns past the end and skips in mid-section.

The symbol decoder testbench runs the bit reader and the symbol decoder on vectors that the
reference model makes from a random entropy code (rANS at L = 5 to 8 or prefix codes, 1 to 32
clusters, with and without LZ77) and a random bit stream. Each run has up to six streams, each an
init, up to 400 values with random clusters and a final check, and compares every value and flag.
Tables are written over both write ports and read back through the setup port, and commands come
through both command ports, some in the cycle of the previous ``sd_done``. The bit reader must
never overrun. Directed codes run with the source at full rate and a start every 11 cycles, and
there every value must take exactly five cycles:

- prefix codes of lengths 1 to 11 and 13, and of 1 to 14 and 14, each symbol in turn,
- a prefix code of up to 15 bits on tokens with 16 to 31 extra bits (up to 46 bits a value),
- an ANS code whose tokens carry 17 to 31 extra bits,
- a section that ends on an LZ77 length with 33 extra bits, which is flagged with reason 14.

The two codes with values of more than 32 bits run once more from a source with gaps of up to 95
cycles between beats, so that the C7 and C8 takes also wait for bits.
