Decoded codestream subset
=========================

The decoder takes the sections of one modular frame of a JPEG XL codestream
(ISO/IEC 18181-1) and turns them into samples. Firmware parses the headers
and the table of contents and sends two kinds of section: the global section,
which is the frame's LfGlobal section, and group sections, which are the
frame's PassGroup sections of pass 0. Firmware sends only frames that are
modular, have one pass, have no patches, splines or noise, and whose channels
have no chroma subsampling or upsampling. The LfGroup and HfGlobal sections of
such a frame carry no data for us and are not sent.

Within that frame the block decodes a subset of the format. Everything inside
the subset is decoded exactly as ISO/IEC 18181-1 and its reference decoder
do, bit for bit, so a conforming decoder agrees with the block on every
sample. Everything outside is reported with a reason code instead
(see `Flags`_), and the lane then skips the rest of the section.

Bits are read least significant bit first from the section's bytes, which
arrive little-endian on the codestream port. ``u(n)`` below is an n-bit
unsigned field read that way. ``U32(d0, d1, d2, d3)`` is the format's
2-bit selector followed by the chosen distribution, where ``Val(v)`` reads
nothing, ``Bits(n)`` reads ``u(n)`` and ``BitsOffset(n, o)`` reads
``u(n) + o``, as ISO/IEC 18181-1 defines its field types.

Section layout
--------------

The global section holds, in this order:

1. The LfChannelDequantization bundle (ISO/IEC 18181-1, Annex G): one bit
   ``all_default``. When it is 0, three 16-bit values follow, which we skip
   without checking them.
2. The GlobalModular part (ISO/IEC 18181-1, Annex G and Annex H): one bit that
   says a global tree is present. When it is 0 the section is flagged with
   reason 3, because every stream must use the global tree.
3. The tree's entropy code (see `Entropy code header`_) with 6 contexts,
   followed by the tree itself (see `MA tree`_).
4. The main entropy code, with one context per leaf of the tree.
5. Stream 0, the global modular stream (see `Modular streams`_).

The setup unit reads items 1 to 4 through lane 0's bit reader. Lane 0 then
decodes stream 0 from the same bit position. A group section holds one
modular stream and nothing else. Bits after the end of a stream are ignored.

Entropy code header
-------------------

Every entropy code (the tree's, the context map's own, and the main code) is
read the same way, for a given number of contexts ``num_ctx``
(ISO/IEC 18181-1, Annex C). The fields come in this order:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - field
     - coding and meaning
   * - ``lz77.enabled``
     - ``u(1)``
   * - ``lz77.min_symbol``
     - only when enabled: ``U32(Val(224), Val(512), Val(4096), BitsOffset(15, 8))``
   * - ``lz77.min_length``
     - only when enabled: ``U32(Val(3), Val(4), BitsOffset(2, 5), BitsOffset(8, 9))``
   * - LZ77 length config
     - only when enabled: a hybrid integer config read with log_alpha_size 8.
       ``num_ctx`` then grows by one, and the new last context is the
       distance context.
   * - context map
     - only when ``num_ctx`` > 1 (see `Context map`_). Otherwise the single
       context uses cluster 0.
   * - ``use_prefix_code``
     - ``u(1)``
   * - ``log_alpha_size``
     - 15 for prefix codes, else ``5 + u(2)``, which gives L = 5 to 8
   * - hybrid integer configs
     - one a cluster, in cluster order, read with that log_alpha_size
   * - distributions
     - prefix codes (see `Prefix codes`_) or ANS distributions
       (see `ANS distributions`_), one a cluster, in cluster order

The tree's code and the context map's own code must not enable LZ77. If they
do, the section is flagged with reason 14. Only the main code may use LZ77.

The main code is checked as soon as its cluster count and its L are known.
More than 32 clusters, or clusters x 2^L above 2,048 entries, flag the section
with reason 6. A prefix code counts 64 entries a cluster, so only the
32-cluster limit can apply to it. The tree's code has at most 6 clusters and
the context map's code one, so they always fit.

Hybrid integer configs
~~~~~~~~~~~~~~~~~~~~~~

A config is read for a given log_alpha_size A as follows:

.. code-block:: text

   split_exponent = u(ceil(log2(A + 1)))
   if split_exponent != A:
       msb_in_token = u(ceil(log2(split_exponent + 1)))
       lsb_in_token = u(ceil(log2(split_exponent - msb_in_token + 1)))
   else:
       msb_in_token = lsb_in_token = 0

That is 3 bits of split_exponent for L = 5 to 7 and 4 bits for L = 8, the
LZ77 length config and prefix codes. ``msb_in_token`` above
``split_exponent``, or ``msb_in_token + lsb_in_token`` above
``split_exponent``, flags reason 14. A split_exponent above A is legal and
simply makes every token a literal value.

A token is turned into a value as ISO/IEC 18181-1, Annex C prescribes:

.. code-block:: text

   split = 1 << split_exponent
   if token < split: value = token
   else:
       n = msb_in_token + lsb_in_token
       nbits = split_exponent - n + ((token - split) >> n)
       low = token & ((1 << lsb_in_token) - 1)
       high = (1 << msb_in_token) | ((token >> lsb_in_token) & ((1 << msb_in_token) - 1))
       value = ((((high << nbits) | u(nbits)) << lsb_in_token) | low) mod 2^32

The extra bits ``u(nbits)`` follow the symbol (and after an ANS symbol, its
renormalization bits). An nbits of 32 or more can't be read and flags
reason 14. Values are kept to 32 bits, as in the reference decoder.

Context map
~~~~~~~~~~~

The context map gives the cluster of each of the ``num_ctx`` contexts
(ISO/IEC 18181-1, Annex C). Its first bit ``is_simple`` selects one of two
forms:

- Simple (``is_simple`` = 1): ``bits = u(2)``, then ``num_ctx`` entries of
  ``u(bits)`` each. With bits = 0 every entry is 0.
- Coded (``is_simple`` = 0): ``use_mtf = u(1)``, then an entropy code with one
  context is read exactly as in `Entropy code header`_ (its ``lz77.enabled``
  must be 0, see above, so it has no context map of its own). Then
  ``num_ctx`` values are decoded with it (a 32-bit ANS state first when it is
  ANS, and the final-state check after the last value). When ``use_mtf`` is 1,
  the values then go through the inverse move-to-front transform: a list holds
  0 to 255 in order, and each value v is replaced by the list's entry at
  position v, which is then moved to the front of the list.

The number of clusters is the largest entry plus one. Above 32 it flags
reason 6 (main code only, see above). A cluster number below that which no
context uses flags reason 14, as does a value of 256 or more before the
move-to-front step.

The setup unit builds the context map's code in lane 0's table memory, which
it uses as scratch, because the context map is read before the clusters'
own tables.

ANS distributions
~~~~~~~~~~~~~~~~~

Each cluster's distribution D (frequencies of 12-bit precision, summing to
4,096) is read like this (ISO/IEC 18181-1, Annex C):

.. code-block:: text

   if u(1):                                 simple distribution
       if u(1) == 0: D[v8()] = 4096         one symbol
       else:
           s0 = v8(); s1 = v8()             s0 == s1 flags reason 14
           D[s0] = u(12); D[s1] = 4096 - D[s0]
   elif u(1):                               flat distribution
       n = v8() + 1; each of the n symbols gets 4096 / n, the first 4096 mod n one more
   else:
       log = 0
       while log < 3 and u(1) == 1: log += 1
       shift = (u(log) | (1 << log)) - 1    above 13 flags reason 14
       length = v8() + 3
       read length log-counts with the fixed code below (code 13 is RLE)
       read the counts, then set the omitted symbol to 4096 minus the rest

Here ``v8()`` is the format's small variable-length integer: ``u(1)``, and when
that bit is 1, ``n = u(3)`` followed by ``(1 << n) + u(n)``, else 0.

The log-counts use a fixed prefix code. Written with the first stream bit on
the left, it is:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - bits
     - log-count
     - bits
     - log-count
   * - 000
     - 10
     - 1100
     - 3
   * - 010
     - 7
     - 1101
     - 1
   * - 001
     - 6
     - 1110
     - 5
   * - 101
     - 8
     - 1111
     - 2
   * - 011
     - 9
     - 1001
     - 4
   * - 10001
     - 0
     - 100001
     - 11
   * - 1000000
     - 12
     - 1000001
     - 13

Log-counts are read for positions 0 to length - 1. A log-count of 13 is the
RLE code: ``r = v8()`` follows, and the count of the position before the run
is repeated for r + 4 positions, starting at the RLE position, which skip
their own log-counts. Among the other positions the one with the largest
log-count (the first such, on a tie) is the omitted symbol. If there is none,
reason 14 is flagged.

The counts are then read in position order. Positions in an RLE run take the
repeated count. The omitted position and log-count 0 take 0 and read nothing,
log-count 1 gives 1, and log-count k of 2 or more gives
``(1 << (k - 1)) + (u(b) << (k - 1 - b))`` with
``b = min(k - 1, max(0, shift - ((12 - (k - 1)) >> 1)))``. The omitted
symbol's count is 4,096 minus the sum of all others, and a result of 0 or less
flags reason 14. An RLE code directly after the omitted position is invalid
and flags reason 14 as well (the reference decoder misses this check because
it compares with the wrong constant, so it accepts such a stream).

A distribution longer than 2^L symbols (``length``, ``n``, or the largest
simple symbol plus one) flags reason 14.

Alias table
~~~~~~~~~~~

Each ANS cluster gets a table of 2^L buckets, each covering 4096 >> L state
positions. It is built by the alias-mapping construction of ISO/IEC 18181-1,
Annex C, exactly, because the decoded state depends on which slot each
position maps to. With ``bucket = 4096 >> L`` and D padded with zeros to 2^L
symbols:

.. code-block:: text

   if some D[s] == 4096:
       for every bucket i: cutoff[i] = 0, symbol[i] = s, offset[i] = i * bucket
   else:
       for i in 0 .. 2^L - 1:
           cutoff[i] = D[i]
           push i on overfull if D[i] > bucket, on underfull if D[i] < bucket
       while overfull is not empty:
           o = pop(overfull); u = pop(underfull)         both take the last pushed
           cutoff[o] -= bucket - cutoff[u]
           symbol[u] = o; offset[u] = cutoff[o]
           push o on underfull if cutoff[o] < bucket, on overfull if above
       for every bucket i:
           if cutoff[i] == bucket: symbol[i] = i, offset[i] = 0, cutoff[i] = 0
           else: offset[i] -= cutoff[i]

A state is decoded with this table as follows. The symbol's frequency is
``D[symbol]``:

.. code-block:: text

   i = (state & 4095) >> (12 - L); pos = state & (bucket - 1)
   if pos < cutoff[i]: symbol = i, slot = pos
   else: symbol = symbol[i], slot = (offset[i] + pos) mod 4096
   state = D[symbol] * (state >> 12) + slot
   if state < 2^16: state = (state << 16) | u(16)

Each stream that uses ANS starts with ``state = u(32)`` and, after its last
symbol, must end with state 0x130000. Any other final state flags reason 14.
The same holds for the tree's code and the context map's own code. Streams
with prefix codes read no state. A stream that codes no channel at all reads
no state either (see `Modular streams`_).

For example, at L = 5 with D[0] = 4,000 and D[1] = 96, the buckets 31 down
to 2 each take 128 positions of symbol 0, and bucket 1 takes the last 32. The
table ends with bucket 0 full of symbol 0, bucket 1 with cutoff 96, alias
symbol 0 and offset 32, and buckets 2 to 31 with cutoff 0 and alias symbol 0.
State position 64 is symbol 0 at slot 64, position 200 is symbol 1 at slot 72,
and position 240 is symbol 0 at slot 32 + 112 = 144. A table of any other
bucket count would map these positions differently, so it must have exactly
2^L buckets.

Prefix codes
~~~~~~~~~~~~

With ``use_prefix_code`` = 1, each cluster first gets an alphabet size, all
clusters before any code: ``u(1)``, and when 1, ``n = u(4)`` followed by
``(1 << n) + u(n)`` (1 when n = 0), else 0, plus one. An alphabet size above
64 flags reason 9, because a prefix cluster holds 64 table entries. A cluster
with alphabet size 1 has no code and decodes symbol 0 with no bits.

Then each cluster's code follows (ISO/IEC 18181-1, Annex C, which takes the
prefix code of Brotli). ``hskip = u(2)``. With hskip = 1 the code is simple:
``nsym = u(2) + 1`` symbols of ``u(m)`` each, m = floor(log2(size - 1)) + 1,
and for nsym = 4 one more bit ``tree_select``. Symbols must be below the
alphabet size and distinct, or reason 14 is flagged. The code lengths are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - nsym
     - lengths, in the order the symbols were read
   * - 1
     - 0 (the symbol takes no bits)
   * - 2
     - 1, 1
   * - 3
     - 1, 2, 2
   * - 4, tree_select 0
     - 2, 2, 2, 2
   * - 4, tree_select 1
     - 1, 2, 3, 3

Otherwise hskip is the number of code-length code lengths skipped. The others
are read in the order 1, 2, 3, 4, 0, 5, 17, 6, 16, 7, 8, 9, 10, 11, 12, 13,
14, 15, from position hskip on, each with the fixed code below, while the
space (starting at 32, less 32 >> v for each nonzero v) stays above 0:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - bits in stream order
     - code-length code length
   * - 0 0
     - 0
   * - 1 1 0
     - 2
   * - 0 1
     - 3
   * - 1 0
     - 4
   * - 1 1 1 0
     - 1
   * - 1 1 1 1
     - 5

Unless exactly one code-length code is nonzero (it then takes no bits), the
space must end at 0, or reason 14 is flagged. The symbols' code lengths are
then read with that code, starting with a previous length of 8 and a space
of 32,768: a symbol 0 to 15 is a code length (a nonzero one becomes the
previous length and takes 32768 >> length from the space), 16 repeats the
previous length and 17 repeats zero, with 2 and 3 extra bits. A repeat count
is ``3 + u(extra)``, and a repeat code that follows the same repeat code
extends the run to ``((old - 2) << extra) + 3 + u(extra)`` in total. Reading
stops when every symbol has a length or the space reaches 0. A run past the
alphabet, or a space that does not end at 0, flags reason 14.

Codes are canonical: symbols are ordered by length and, within a length, by
symbol value, and the first bit read is the most significant bit of the code.
Code lengths never exceed 15.

MA tree
-------

The tree is decoded with the tree's entropy code and its 6 contexts
(ISO/IEC 18181-1, Annex H):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - context
     - value decoded with it
   * - 0
     - split value, signed-unpacked
   * - 1
     - property + 1 (0 means leaf)
   * - 2
     - predictor
   * - 3
     - leaf offset, signed-unpacked
   * - 4
     - multiplier log
   * - 5
     - multiplier bits

Signed unpacking maps u to u >> 1 for even u and to -((u + 1) >> 1) for odd u.

Nodes are decoded in breadth-first order and numbered from 0, the root. A
counter of nodes still to decode starts at 1. For each node the property value
``p1`` is decoded first. If it is 0 the node is a leaf, and predictor,
offset, multiplier log and multiplier bits follow. Leaves are numbered 0, 1,
2 in decoding order, and that number is the leaf's context in the main code.
Otherwise the property is ``p1 - 1``, the split value follows, and the node's
left child gets index ``n + r + 1`` and its right child ``n + r + 2``, where
n is this node's index and r the count of nodes still to decode after it.
The counter then grows by 2. Decoding ends when the counter reaches 0, and
the tree's final ANS state is checked then.

The checks are made node by node, as each node is decoded:

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - condition
     - reason
     - note
   * - 256 nodes decoded and more to decode
     - 5
     -
   * - ``p1`` above 256
     - 14
     - invalid in the format
   * - property 15 to 255
     - none
     - stored as 15, flagged only when compared (reason 2)
   * - split value outside the 21-bit two's complement range
     - none
     - saturated, which keeps every compare result
   * - predictor 14 or more
     - 14
     - invalid in the format
   * - predictor 6
     - none
     - flagged only when a sample reaches the leaf (reason 1)
   * - offset outside -4,096 to 4,095
     - 14
     - outside the subset
   * - multiplier log above 15, or multiplier bits above 15
     - 14
     - outside the subset

The multiplier is ``(bits + 1) << log``. The reference decoder also rejects a
tree in which a split value lies outside the range that its ancestors leave
for that property. We do not check that, and our writer never makes such a
tree.

The number of leaves (the tree's node count plus one, halved) is the number
of contexts of the main code, plus one more for LZ77 distances when the main
code enables LZ77.

Tree walk
~~~~~~~~~

For every sample the walk starts at the root. At a decision node the
property's value is compared with the split value: greater goes to the left
child, otherwise to the right child. A decision node with property 15 flags
the stream with reason 2 when the walk reaches it. A leaf ends the walk and
gives the cluster (through the context map), predictor, offset and
multiplier. A leaf with predictor 6 flags reason 1 when the walk reaches it.
Branches that no sample reaches are never flagged.

Modular streams
---------------

A stream is stream 0 (the rest of the global section) or one group. It
begins with its group header (ISO/IEC 18181-1, Annex H):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - field
     - coding
   * - ``use_global_tree``
     - ``u(1)``
   * - WP header
     - ``u(1)`` all_default, and when it is 0 seven ``u(5)`` and four ``u(4)``
       fields, which are read and ignored (51 bits)
   * - ``nb_transforms``
     - ``U32(Val(0), Val(1), BitsOffset(4, 2), BitsOffset(8, 18))``
   * - transforms
     - ``nb_transforms`` times the transform bundle below

A transform starts with its id, ``U32(Val(0), Val(1), Val(2), Val(3))``:
0 is RCT, 1 palette, 2 squeeze and 3 invalid. Squeeze flags reason 4 as soon
as its id is read, and id 3 flags reason 14. RCT and palette continue with:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - coding
   * - ``begin_c``
     - ``U32(Bits(3), BitsOffset(6, 8), BitsOffset(10, 72), BitsOffset(13, 1096))``
   * - ``rct_type`` (RCT)
     - ``U32(Val(6), Bits(2), BitsOffset(4, 2), BitsOffset(6, 10))``, 0 to 41
   * - ``num_c`` (palette)
     - ``U32(Val(1), Val(3), Val(4), BitsOffset(13, 1))``
   * - ``nb_colours`` (palette)
     - ``U32(BitsOffset(8, 0), BitsOffset(10, 256), BitsOffset(12, 1280), BitsOffset(16, 5376))``
   * - ``nb_deltas`` (palette)
     - ``U32(Val(0), BitsOffset(8, 1), BitsOffset(10, 257), BitsOffset(16, 1281))``
   * - ``d_pred`` (palette)
     - ``u(4)``

Channel list
~~~~~~~~~~~~

The stream's channel list is derived from the frame geometry in the
registers (width W, height H, channel count, group_dim G) and the transforms.
The bit depth does not change decoding.

For stream 0 the list starts as the frame's channels 0 to channels - 1, each
W x H. For group g it starts as the channels that stream 0's list has after
stream 0's own transforms, with the meta-channels left out, each cropped to
the group's rectangle. Groups are numbered in raster order, with
ceil(W / G) groups to a row. Group g covers columns
``(g mod ceil(W / G)) x G`` onwards and rows ``(g div ceil(W / G)) x G``
onwards, at most G of each, less at the right and bottom edge. A
descriptor's group index of ceil(W / G) x ceil(H / G) or more flags the
section with reason 14.

The transforms are then applied to the list in the order they are read:

- RCT on ``begin_c`` .. ``begin_c + 2`` changes no channel.
- Palette on ``begin_c`` .. ``begin_c + num_c - 1`` removes all but the first
  of these channels, which becomes the index channel, and inserts a new
  meta-channel of ``nb_colours`` x ``num_c`` samples at position 0. The
  palette colour i's component c is the meta-channel's sample at x = i, y = c.

Meta-channels always come first in the list, and the channel numbers in the
tags and in property 0 are positions in this final list.

Each channel also carries a tag, which is what the sample port shows
(see `Sample port output`_). A frame channel starts as kind 0 (plain). The
subset allows these transform lists, and flags any other with reason 14:

- at most 2 transforms, at most one RCT and at most one palette;
- the RCT's three channels exist, are not meta-channels and are kind 0; they
  become kind 1 with the RCT type as parameter;
- the palette's channels exist, are not meta-channels, and are kind 0, except
  that a group's palette with ``num_c`` = 1 may take a channel of kind 3;
- ``nb_deltas`` is 0 and ``d_pred`` is below 14;
- at most 256 colours (more flags reason 11, since the meta-channel is
  ``nb_colours`` wide).

A palette in stream 0 is the global palette. Its meta-channel is decoded into
the palette memory and is not sent, and its index channel becomes kind 3 with
``num_c`` as parameter. Every sample of the global palette's meta-channel must
lie within 0 to 65,535, because the palette memory holds 16 bits, or the
section is flagged with reason 14. A palette in a group is a local palette.
Its index channel becomes kind 2 with the local ``num_c`` as parameter. Its
meta-channel is sent tagged as a meta-channel, kind 0, unless the palette
took a kind 3 channel (a local palette over the global palette). Then the
meta-channel holds global palette indices and is sent as kind 3 with the
global ``num_c``, and the next stage looks up local indices in the expanded
colours.

An ``rct_type`` above 41 flags reason 14. The checks of one transform are made
once it has been read, in this order: ``rct_type`` or ``d_pred``, a second
transform of the same kind, channel range (which includes the meta-channel
rule), kinds, ``nb_deltas``, then ``nb_colours``. An
``nb_transforms`` above 2 flags reason 14 before any transform is read.

Which stream codes which channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stream 0 codes every meta-channel of its list, and then the other channels in
list order as long as each is at most G wide and at most G high. It stops at
the first larger channel. In our frames every non-meta channel is W x H, so
stream 0 codes them all when W <= G and H <= G (the frame then has a single
group, which codes nothing and is not sent), and none of them otherwise. A
group section sent for such a frame reads nothing and gives only its
stream-end beat.
A group codes every channel of its own list.

Channels with zero width or height are skipped everywhere, and a palette of 0
colours gives such a meta-channel. A stream that codes no channel at all ends
after its group header. It reads neither a local tree, nor an ANS state, nor
performs the final check, and it sends only its stream-end beat. For such a
stream ``use_global_tree`` = 0 is not flagged.

A stream that codes at least one channel continues after the header:

1. ``use_global_tree`` = 0 flags reason 3 (a local tree).
2. When the main code is ANS, the 32-bit initial state is read.
3. The channels are decoded in list order, each in raster order.
4. When the main code is ANS, the final state must be 0x130000, else reason 14.

The LZ77 state (the window, the count of decoded values and any copy still
running) belongs to the stream: it starts empty at the stream's start and
runs on across the stream's channels.

Properties
~~~~~~~~~~

For the sample at column x and row y of channel c, with the neighbors of
`Edge rules`_:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - property
     - value
   * - 0
     - c, the channel's position in the stream's list
   * - 1
     - stream index: 0 for stream 0, and ``1 + 3 x num_lf_groups + 17 + g``
       for group g, with ``num_lf_groups = ceil(W / 8G) x ceil(H / 8G)``
   * - 2
     - y
   * - 3
     - x
   * - 4
     - abs(N)
   * - 5
     - abs(W)
   * - 6
     - N
   * - 7
     - W
   * - 8
     - W - g', where g' is property 9 of the previous sample in this row, and 0 at x = 0
   * - 9
     - W + N - NW
   * - 10
     - W - NW
   * - 11
     - NW - N
   * - 12
     - N - NE
   * - 13
     - N - NN
   * - 14
     - W - WW

Coordinates are local to the channel, so a group's rows and columns count from
its own corner. Properties 15 and above (the self-correcting predictor's error
and the previous channels' values) are not formed. Every property fits in
20 bits two's complement, since samples have 17 bits.

Edge rules
~~~~~~~~~~

Neighbors come from the same channel. Outside the channel they are replaced
as the reference decoder does:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - neighbor
     - position
     - when not available
   * - W
     - (x - 1, y)
     - N when x = 0 and y > 0, 0 at (0, 0)
   * - N
     - (x, y - 1)
     - W when y = 0
   * - NW
     - (x - 1, y - 1)
     - W when x = 0 or y = 0
   * - NE
     - (x + 1, y - 1)
     - N when x + 1 = width or y = 0
   * - NN
     - (x, y - 2)
     - N when y < 2
   * - WW
     - (x - 2, y)
     - W when x < 2
   * - NEE
     - (x + 2, y - 1)
     - NE when x + 2 >= width or y = 0

Note that W at x = 0 of row y > 0 is the sample above, and that the
replacement values are taken after their own replacement (NE at the last
column is N, which at y = 0 is W).

Predictors
~~~~~~~~~~

Divisions truncate toward zero, as in the reference decoder, which matters for
negative samples (RCT channels can have them).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - predictor
     - prediction
   * - 0
     - 0
   * - 1
     - W
   * - 2
     - N
   * - 3
     - (W + N) / 2
   * - 4
     - W if abs(N - NW) < abs(W - NW), else N
   * - 5
     - W + N - NW, clamped to [min(W, N), max(W, N)]
   * - 6
     - self-correcting, flagged with reason 1
   * - 7
     - NE
   * - 8
     - NW
   * - 9
     - WW
   * - 10
     - (W + NW) / 2
   * - 11
     - (N + NW) / 2
   * - 12
     - (N + NE) / 2
   * - 13
     - (6 N - 2 NN + 7 W + WW + NEE + 3 NE + 8) / 16

Sample decoding
~~~~~~~~~~~~~~~

A sample walks the tree (see `Tree walk`_) and decodes one value v with the
leaf's cluster: a token from the cluster's code, then the hybrid integer
extra bits. The sample is

.. code-block:: text

   sample = prediction + unpack(v) x multiplier + offset

and must lie within -65,536 to 65,535, or reason 10 is flagged. Any
``abs(unpack(v) x multiplier)`` of 2^18 or more is out of range whatever the
prediction, so the check can saturate there.

With LZ77 enabled, a token of ``min_symbol`` or more starts a copy instead
(ISO/IEC 18181-1, Annex C):

.. code-block:: text

   length = value(length config, token - min_symbol) + min_length
   distance token from the distance context's cluster, d = value(its config, token)
   if d < 120: distance = max(1, dx[d] + dy[d] x dist_width)
   else:       distance = d - 119
   distance = min(distance, values produced so far in this stream, copies included)

``dist_width`` is the largest width among the channels that the stream codes,
meta-channels included. The 120 special distances (dx, dy) are those of the
format, in this order:

.. code-block:: text

   (0,1) (1,0) (1,1) (-1,1) (0,2) (2,0) (1,2) (-1,2) (2,1) (-2,1) (2,2) (-2,2)
   (0,3) (3,0) (1,3) (-1,3) (3,1) (-3,1) (2,3) (-2,3) (3,2) (-3,2) (0,4) (4,0)
   (1,4) (-1,4) (4,1) (-4,1) (3,3) (-3,3) (2,4) (-2,4) (4,2) (-4,2) (0,5) (3,4)
   (-3,4) (4,3) (-4,3) (5,0) (1,5) (-1,5) (5,1) (-5,1) (2,5) (-2,5) (5,2) (-5,2)
   (4,4) (-4,4) (3,5) (-3,5) (5,3) (-5,3) (0,6) (6,0) (1,6) (-1,6) (6,1) (-6,1)
   (2,6) (-2,6) (6,2) (-6,2) (4,5) (-4,5) (5,4) (-5,4) (3,6) (-3,6) (6,3) (-6,3)
   (0,7) (7,0) (1,7) (-1,7) (5,5) (-5,5) (7,1) (-7,1) (4,6) (-4,6) (6,4) (-6,4)
   (2,7) (-2,7) (7,2) (-7,2) (3,7) (-3,7) (7,3) (-7,3) (5,6) (-5,6) (6,5) (-6,5)
   (8,0) (4,7) (-4,7) (7,4) (-7,4) (8,1) (8,2) (6,6) (-6,6) (8,3) (5,7) (-5,7)
   (7,5) (-7,5) (8,4) (6,7) (-6,7) (7,6) (-7,6) (8,5) (7,7) (-7,7) (8,6) (8,7)

A distance above 1,024 flags reason 7, and a distance of 0 (a copy at the
stream's very start) flags reason 14. The copy then gives ``length`` values,
one a sample, each the value decoded ``distance`` values earlier, and a copy
can overlap the values it produces. The token, length and distance are read
at the first sample of the copy, so that sample carries all their bits. The
following samples of the copy read no bits, but they still walk the tree for
their prediction. A copy can run past the end of a channel into the next one,
and any rest of a copy at the end of the stream is dropped.

Every value v that a sample takes, decoded or copied, is appended to the
window when LZ77 is enabled. A decoded v above 65,535 flags reason 8, because
the window holds 16 bits.

Sample port output
------------------

Each stream's output is, in order: its sent channels in list order, each as
beats of eight samples in raster order, and then one stream-end beat. The
tags are in ``smp_tuser``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - value
   * - [15:0]
     - group index from the section's descriptor
   * - [19:16]
     - channel number in the stream's list
   * - [20]
     - 1 for a meta-channel
   * - [21]
     - 1 for stream 0
   * - [23:22]
     - kind: 0 plain, 1 RCT, 2 palette indices, 3 colours from the global palette
   * - [29:24]
     - RCT type for kind 1, ``num_c`` for kinds 2 and 3, else 0
   * - [30]
     - error (stream-end beat only)
   * - [31]
     - stream end
   * - [39:32]
     - bit 16 of each sample

Sample k of a beat sits in ``smp_tdata[16k+15:16k]`` (low 16 bits) and
``smp_tuser[32+k]`` (bit 16), and ``smp_tkeep`` has two bits a sample. Only
the last beat of a channel is partial. It has ``smp_tlast`` = 1 and its valid
samples low. Unused sample slots are 0.

Kind 3 beats are expanded by the merge unit. An index beat with n valid
indices becomes ceil(n / 2) beats of two pixels each, in index order. Pixel p
of a beat takes slots 4p to 4p + 3, component c in slot 4p + c, with its
``smp_tkeep`` bits set for c < ``num_c``. Slots of absent components or of an
absent second pixel are 0 with their keep bits low. Colour values have 16
bits, so bit 16 is 0. The expanded beats keep the index beat's tags, and only
the last expanded beat of the channel has ``smp_tlast`` = 1. Indices are
always below ``nb_colours`` in our cases, and the colour for any other index
is not specified.

The global palette's meta-channel is not sent. Colour i goes into the palette
memory word i, component c in bits [16c+15:16c].

The stream-end beat has ``smp_tkeep`` = 16'h0001, ``smp_tlast`` = 1,
``smp_tdata[7:0]`` = the reason (0 for a stream that decoded without fault),
``smp_tuser[31]`` = 1, ``smp_tuser[30]`` = 1 when the reason is not 0, the
group index and global bit of the stream, and every other field 0.

Flags
-----

A section is flagged at most once, with the first fault found in bit order.
The flag goes into the flag FIFO (group index, reason, global bit), and the
section's stream-end beat carries the reason. The rest of the section is then
consumed without decoding.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - reason
     - condition
     - where
   * - 1
     - a sample's walk reaches a leaf with predictor 6
     - sample, before its token
   * - 2
     - a sample's walk reaches a decision node with property 15 (15 or above)
     - sample, before its token
   * - 3
     - no global tree in the global section, or ``use_global_tree`` = 0 in a
       stream that codes a channel
     - global tree bit, stream header
   * - 4
     - a squeeze transform id
     - transform list
   * - 5
     - 256 tree nodes decoded and more to decode
     - tree
   * - 6
     - main code with more than 32 clusters, or clusters x 2^L above 2,048
       (64 entries a prefix cluster)
     - main code header
   * - 7
     - LZ77 distance above 1,024 after limiting it to the values decoded
     - sample
   * - 8
     - a decoded value above 65,535 while LZ77 is enabled
     - sample
   * - 9
     - a prefix alphabet size above 64
     - any entropy code header
   * - 10
     - a sample outside -65,536 to 65,535
     - sample
   * - 11
     - a palette of more than 256 colours
     - transform list
   * - 12
     - a bit is needed beyond the section's last byte
     - anywhere
   * - 13
     - the pass failed (see below)
     - group section
   * - 14
     - invalid or outside the subset, as listed in the sections above, and a
       descriptor kind other than 0 or 1 or a bad group index
     - anywhere

When a sample is flagged, the samples of its channel before it are sent (the
last beat partial as needed, with ``smp_tlast``), and neither it nor any later
channel is sent. A fault outside the samples (a header, a table, the final
state) sends no further samples. Reason 12 falls on the sample or field whose
read runs out of bits, including an ANS renormalization after a symbol.

Any flag in the global section, from the setup unit or from stream 0, fails
the pass. Lanes 1 to 3 always wait until lane 0 has finished stream 0, so they
see the result. Every group section of a failed pass, until the next START,
is consumed without decoding and reported with reason 13: a flag FIFO entry
and a stream-end beat with the error bit, and no samples. The global section
itself is reported with its own reason.

Stream writer choices
---------------------

Where the format leaves a choice to the encoder, our stream writer makes it
as follows, so that the cases stay small and readable:

- ANS distributions are written in the general form with shift 13 (so
  every count carries all its bits), or in the simple or flat form where that is
  exact. The omitted symbol is the first symbol of the largest log-count.
  The writer normalizes the frequencies to 4,096 itself.
- ANS is encoded in reverse, from the final state 0x130000 back to the
  initial state, which is written as the stream's first 32 bits. The
  renormalization words are then written in forward order.
- Prefix codes are written in the simple form for up to four symbols, else in
  the complex form with code lengths from a length-limited Huffman
  construction. The code-length code skips its first two or three entries
  (hskip 2 or 3) when they are zero. Repeat codes 16 and 17 are used only when a case asks for
  them, and never two of the same kind in a row.
- The LZ77 matcher is greedy over the distances a case allows, and a distance
  is written as a special distance where one gives it.
- The tree's code and the context map's own code never use LZ77. Trees are
  written breadth first, with every split value inside the range that its
  ancestors leave.
- Sections are padded with zero bits to a whole byte, and a section is at
  least one byte long.

Test cases
----------

The cases in ``tests/cases`` are written by ``model/gen_cases.py`` from fixed
seeds. The stream writer (``model/jxl_writer.py``) makes the sections, and the
reference model (``model/edec_model.py``) gives the expected beats and flags
from the sections alone. The model's own test (``model/test_model.py``)
decodes every case again, compares it with its files, checks that the writer
and the model round-trip each unflagged stream, and regenerates the cases to
check that the files are unchanged. The file formats are those of the
testbench. Every hex file starts with one comment line that names the
generator, and ``case.txt`` lists the sections, sample counts and an estimate
of the decode time at 11 cycles a sample.

A few conventions of the cases matter to the testbench:

- ``config.hex`` holds only IMAGE_SIZE, FRAME and START. The testbench must
  have the PLL locked and the core out of reset before it runs a case.
- In ``input.hex`` the fields sit at fixed bit positions from bit 0:
  ``tdata`` [127:0], ``tkeep`` [143:128], ``tlast`` [144], ``tuser`` [145]
  and ``tdest`` [147:146]. Bits 151 to 148 are 0.
- Descriptor beats have ``cs_tkeep`` all ones and ``cs_tlast`` = 0. The
  global section is always first and on lane 0, and each case is one pass.
- A case has at most eight flags, so the flag FIFO never overflows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case
     - covers
   * - ``small_mixed``
     - a short pass for reset and back-pressure runs, with a non-default
       LfChannelDequantization and WP header
   * - ``workload``
     - eight 256 x 24 groups, two a lane, with a four-node path for every
       sample, rANS and no LZ77 (the throughput run)
   * - ``group256``
     - one full 256 x 256 group
   * - ``rans_l5`` to ``rans_l8``
     - ANS at each L, with full alphabets, the alias-table example, flat,
       simple and RLE distributions
   * - ``table_over``
     - 9 clusters at L = 8, flagged with reason 6
   * - ``prefix``
     - prefix codes with lengths up to 15, a 64-symbol alphabet, simple codes
       and repeat codes
   * - ``lz77``
     - copies at distances 1, 2, 3, 128 and 1,024, overlapping and across
       channels
   * - ``predictors``
     - predictors 0 to 5 and 7 to 13, with 13 at width 256, and negative
       samples
   * - ``coded_tree``
     - properties 0 to 14, entropy-coded context maps with move-to-front
   * - ``global_palette``
     - a three-component global palette (kind 3 in the groups)
   * - ``global_only``
     - a frame coded wholly in the global section, with RCT and palette
   * - ``local_transforms``
     - local RCT, local palette, and a local palette over the global palette
   * - ``window_value``
     - the largest window value 65,535 and the first one above it
   * - ``flag_01`` to ``flag_14``
     - one case for each reason, named after it

