Tropea-SAM interface
====================

Tropea-SAM classifies each pixel of a hyperspectral line-scan camera by its
spectral angle to 96 unit-length reference spectra (templates) and groups
the classified pixels of consecutive lines into objects. Each closed object
leaves as one 64-bit record. This note gives what is seen at the ports and
in the registers of the top ``tropea_sam`` and of its partition
``sam_partition``. The constants below are those of the package
``sam_pkg`` with ``COLUMNS`` = 6.

Clocks and ports of the top
---------------------------

The block is specified with ``clk`` at 137 MHz and ``pclk`` at 50 MHz,
asynchronous. Other frequencies are outside this specification.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 137 MHz (7.299 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``pix_valid``, ``pix_ready``
     - in, out
     - 1, 1
     - clk
     - sample handshake
   * - ``pix_data``
     - in
     - 12
     - clk
     - reflectance sample, unsigned
   * - ``pix_sol``
     - in
     - 1
     - clk
     - first beat of a line
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - 1, 1
     - clk
     - record handshake
   * - ``rec_data``
     - out
     - 64
     - clk
     - object record
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_addr``
     - in
     - 16
     - pclk
     - byte address
   * - ``apb_wdata``, ``apb_rdata``
     - in, out
     - 32, 32
     - pclk
     - APB data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1, 1
     - pclk
     - APB3 response
   * - ``irq``
     - out
     - 1
     - pclk
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static in ``func``
     - scan shift enable, test mode (both 0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - shift
     - scan chains: near pair, far pair, top core, APB

Every handshake transfers a beat on a rising edge of its clock at which both
valid and ready are high. A source must hold valid and its data until the beat
is taken. ``pix_ready`` and ``rec_valid`` can change in any cycle.

Pixel input
-----------

A pixel is 64 beats, bands 0 to 63 in order. A line is 256 pixels, so 16,384
beats. ``pix_sol`` is high on the first beat of a line and low on every other
beat. The input accepts at most one beat per cycle and keeps a buffer of four
pixels, so it can run up to three pixels ahead of the classifier. ``pix_ready``
is low while the core is in reset, while ``CTRL.enable`` as seen by the core
is 0, while the buffer is full and while a flush is in progress until the
labeler has taken the flush, and high otherwise. If ``enable`` rises again
before the flush's records have been taken, the new pixels are labelled after
them. ``pix_ready`` follows a write of ``CTRL.enable`` by the fourth ``clk``
edge after the ``pclk`` edge that writes it, and with ``CTRL.enable`` = 1 it
rises by the sixth ``clk`` edge after ``rst_n`` rises.

After a core reset and after ``enable`` rises, the input hunts: beats without
``pix_sol`` are taken and dropped without an error count, and the first beat
with ``pix_sol`` starts line 0 (after reset) or the next line.

Framing errors are counted in ``FRAME_ERRORS`` (saturating at 65,535):

* ``pix_sol`` high on a beat other than the first of a line. The line in
  progress ends at once after its last complete pixel, its partial pixel is
  dropped, and the beat is the first beat of a new line. One error.
* ``pix_sol`` low on the beat that follows beat 16,383 of a line. The line
  has already ended normally. The beat is dropped and the input hunts. One
  error, however many beats are dropped while hunting.

A line that ends early is a short line. Its pixels are classified and
labelled as usual and its line end is processed as for a full line. A line
end with no complete pixel still counts as a line.

Classification
--------------

Each pixel ``x[0..63]`` (12-bit samples) is processed as follows. All
arithmetic is on unsigned integers.

1. Sum of squares ``S = sum(x[b]^2)``, 30 bits (at most 64 x 4095^2).
2. Dark test. The pixel is dark if ``S <= DARK_FLOOR``. A dark pixel is
   broadcast like any other, but its result is background whatever it scores.
   ``S = 0`` is therefore always dark.
3. Reciprocal square root. ``j = floor(clz30(S) / 2)``, where ``clz30`` counts
   the leading zeros of ``S`` as a 30-bit number, and ``Sn = S << 2j``, so
   ``2^28 <= Sn < 2^30`` for ``S > 0``. ``q = isqrt(Sn)`` (floor, 15 bits,
   ``2^14 <= q < 2^15``) and ``R = floor(2^30 / q)`` (17 bits,
   ``2^15 < R <= 2^16``). For ``S = 0``, ``R = 0`` and ``j = 0``.
4. Normalized samples. ``n[b] = min(4095, (x[b] * R + 2^(17-j)) >> (18-j))``.
   This is within one LSB of ``x[b] / sqrt(S)`` in unsigned Q0.12, and the
   formula is exact.
5. Scores. For each template ``t`` with references ``ref[t][0..63]`` (12-bit
   unsigned Q0.12), ``score[t] = sum(n[b] * ref[t][b])``, 30 bits, no
   overflow. A score is the cosine of the spectral angle times 2^24.
6. Best match. The template with the highest score wins. Among equal scores
   the lowest template number wins.
7. Class and threshold. The winner's class-table entry gives ``class`` (4 bits)
   and ``threshold`` (12 bits). The pixel is a hit if
   ``score >= threshold * 2^12``, else it is foreign material.
8. Vote. A dark pixel and a hit of class 0 are background and vote nowhere. A
   hit of class 1 to 15 votes in counter ``class``. A foreign pixel votes in
   counter 0.

Template numbers are 8 bits, ``{partition[1:0], column[3:0], slot[1:0]}``.
Templates whose column is ``COLUMNS`` or more do not exist. With 6 columns
the 96 templates are 0x00-0x17, 0x40-0x57, 0x80-0x97 and 0xC0-0xD7, and
numbers 0x18 to 0x3F of each partition's window of 64 name no template. The
derivative of 128 templates has 8 columns, and its templates are 0x00-0x1F,
0x40-0x5F, 0x80-0x9F and 0xC0-0xDF.

Objects and records
-------------------

Non-background pixels are grouped into 8-connected objects. A pixel joins
the objects of its labelled neighbours: left on the same line, and
above-left, above and above-right on the previous line. Pixel positions run
from x = 0 at the first pixel of a line. Neighbours beyond the previous
line's last pixel (a short line) or outside 0 to 255 are background, and
the previous line is background after a core reset or a flush.

Objects are numbered by ID 0 to 63. Every rule below is exact, because the
order of records depends on it.

* New object. A non-background pixel with no labelled neighbour allocates
  the lowest free ID, with its 16 vote counters and its descriptor cleared.
  If no ID is free, the pixel is counted in ``OVERFLOWS`` (saturating at
  65,535), is treated as background and votes nowhere.
* Merge. When a pixel's neighbours belong to two objects, the object with
  the higher ID is merged into the one with the lower ID: counters are added
  (saturating), the descriptors are joined, and the merged-away ID leaves
  the open objects at once. It is never closed or reported, and it becomes
  free at the second line end after the merge. Labels that still name it
  are read as the surviving object.
* Counters. Each pixel adds 1 to one of its object's 16 counters, saturating
  at 65,535. The descriptor keeps the pixel count (saturating at 65,535),
  ``x_min``, ``x_max``, and the first and last line numbers.
* Line numbers count line ends since the last core reset, starting at 0, and
  wrap at 65,536.
* Close at a line end. At each line end, every open object that received no
  pixel in that line is closed in order of ascending ID. Each closed object
  sends one record and its ID becomes free at once. IDs merged away two line
  ends ago are then freed.
* Close at a flush. A flush closes every open object, touched or not, in
  order of ascending ID, frees every ID and makes the previous line
  background.

A flush happens when ``enable`` falls, as seen by the core (including by an
APB reset). The input stops, the partial pixel in the input is dropped, the
complete pixels already taken are classified and labelled, the line in
progress ends (a short line, with its line end processed), and then the
flush closes every object. ``STATUS.idle`` becomes 1 when the last record of
the flush has been taken, and reads 1 by the sixth ``pclk`` edge after the
``clk`` edge that takes it.

Record format, most significant bit first:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:60
     - ``class``
     - counter with the most votes, lowest index among equals (0 is foreign)
   * - 59:44
     - ``votes``
     - that counter's value
   * - 43:28
     - ``pixels``
     - pixel count, saturating at 65,535
   * - 27:20
     - ``x_min``
     - leftmost pixel
   * - 19:12
     - ``x_max``
     - rightmost pixel
   * - 11:8
     - ``last_line``
     - line number of the last line with a pixel, modulo 16
   * - 7:0
     - ``height``
     - ``last - first + 1`` lines, saturating at 255

The line of a record is resolved by the receiver from ``last_line`` and the
time it arrives. The labeler processes no pixel of a later line until every
record of a line end has been taken by ``rec_ready``, so a record is never
older than the line after its last line.

Records leave in the order in which objects close. A record whose
``rec_valid`` is not taken holds the labeler, then the result FIFO, then the
broadcast and finally ``pix_ready``. No record or pixel is dropped.

Throughput is one pixel per 256 ``clk`` cycles, so one line per 65,536
cycles, while the camera delivers a pixel at least every 256 cycles and the
records of each line end are all taken within 950 ``clk`` cycles of its first
``rec_valid``.

APB registers
-------------

The APB slave is APB3 with wait states. An access is decoded from
``apb_addr[15:2]``, so ``apb_addr[1:0]`` is ignored. ``apb_rdata`` is zero
except in the last cycle of a read. Registers of the APB side are always
accessible while ``presetn`` is high. Core-side registers and windows cross to
``clk`` (several ``pclk`` cycles of wait states), and complete with
``apb_slverr`` while the core is in reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - side
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - APB
     - RO
     - 0x5341_4D02
     - [31:8] product (0x53_414D), [7:0] metal revision (0x02; 0x01 in revision 0x01)
   * - 0x0004
     - ``CONFIG``
     - APB
     - RO
     - 0x0000_6006
     - [3:0] ``COLUMNS`` (6), [15:8] templates (96, ``COLUMNS`` x 16); 0x0000_8008
       in the derivative of 128 templates (8 columns)
   * - 0x0008
     - ``CTRL``
     - APB
     - RW
     - 0
     - [0] ``enable``
   * - 0x000C
     - ``STATUS``
     - APB
     - RO
     -
     - [0] ``idle``, [1] ``core_reset``
   * - 0x0010
     - ``IRQ_STATUS``
     - APB
     - RO
     -
     - [0] ``overflow`` (``OVERFLOWS`` != 0), [1] ``framing`` (``FRAME_ERRORS`` != 0),
       [2] ``idle`` (``STATUS.idle``; revision 0x02)
   * - 0x0014
     - ``IRQ_ENABLE``
     - APB
     - RW
     - 0x3
     - [2:0] enables of ``IRQ_STATUS`` bits (bit 2 in revision 0x02, reset 0)
   * - 0x0100
     - ``DARK_FLOOR``
     - core
     - RW
     - 0x1000
     - [29:0] floor of ``S``
   * - 0x0104
     - ``TEMPLATE_ADDR``
     - core
     - RW
     - 0
     - [13:6] template number, [5:1] band pair; [0] reads 0
   * - 0x0108
     - ``TEMPLATE_DATA``
     - core
     - RW
     -
     - [11:0] band b, [27:16] band b + 1
   * - 0x010C
     - ``LAST_SCORE``
     - core
     - RO
     - 0
     - [29:0] score of the last classified pixel
   * - 0x0110
     - ``LAST_RESULT``
     - core
     - RO
     - 0
     - [7:0] winning template, [11:8] its class, [12] hit, [13] dark
   * - 0x0114
     - ``FRAME_ERRORS``
     - core
     - RO, write clears
     - 0
     - [15:0] framing errors
   * - 0x0118
     - ``OVERFLOWS``
     - core
     - RO, write clears
     - 0
     - [15:0] pixels refused for lack of an ID
   * - 0x011C
     - ``LINES``
     - core
     - RO
     - 0
     - [15:0] line ends since the core reset
   * - 0x0400-0x07FC
     - ``CLASS[t]``
     - core
     - RW
     -
     - entry of template ``t`` at 0x0400 + 4t: [11:0] threshold, [15:12] class

``ID[7:0]`` is the metal revision. Each bit is held by a tie cell in the
layout, so a revision made in metal and vias alone changes the field, and
each such revision raises it by one. ``ID`` has no flip-flops behind it, so it
reads the same in the first access after ``presetn`` rises as at any other
time. Software tells the revisions apart by ``ID[7:0]``.

The lower-power spin (Release 1.8) is a new base-layer layout with revision
0x02's function in its RTL. It reads ``ID`` 0x5341_4D02 and behaves exactly
as revision 0x02, so software sees no difference, and the spin is told apart
from Release 1.6 only by its release record. Its revision ties stand where
Release 1.4 put them, so a later metal revision of the spin can still raise
``ID[7:0]``.

=========  ===========================  ==============================================
revision   layouts                      APB registers
=========  ===========================  ==============================================
0x01       Releases 1.4 and 1.5         as the table, without ``IRQ_STATUS[2]`` and
                                        ``IRQ_ENABLE[2]``, which read 0 and ignore
                                        writes
0x02       Release 1.5 with a change    as the table
           in metal and vias
           (Release 1.6), and the
           spin (Release 1.8)
=========  ===========================  ==============================================

In revision 0x02 ``IRQ_STATUS[2]`` reads the same value as ``STATUS[0]`` at
every read, so it is 0 while the core is in reset. An APB reset returns
``IRQ_ENABLE`` to 0x3, so bit 2 is 0 and the idle core raises no interrupt
after an APB reset, and a core reset keeps it. Software that clears
``CTRL.enable`` sets ``IRQ_ENABLE[2]``, waits for ``irq`` and reads
``IRQ_STATUS`` to see which bit raised it, before it loads templates. It
clears ``IRQ_ENABLE[2]`` before it sets ``CTRL.enable`` again.

``STATUS.idle`` and ``IRQ_STATUS[2]`` follow the core's idle state through a
two-flop synchronizer on ``pclk``, and bit 2's term of ``irq`` follows them
on the next ``pclk`` edge. With the clocks of this specification:

* after the ``pclk`` edge that writes ``CTRL.enable`` = 1, both bits read 0
  from the third ``pclk`` edge on, and bit 2's term of ``irq`` ends on the
  third or fourth;
* after ``rst_n`` falls, both bits read 0 from the second ``pclk`` edge on,
  and bit 2's term of ``irq`` ends on the third;
* after ``rst_n`` rises with ``CTRL.enable`` = 1, the core sees ``enable`` = 0
  for its first two ``clk`` cycles out of reset, but it reports no idle state
  until it has sampled ``CTRL.enable`` after the reset, so neither bit reads 1
  and ``irq`` does not rise; after a core reset taken with ``CTRL.enable`` = 0
  the idle state is reported from the third ``clk`` edge out of reset.

Bits not listed read 0 and ignore writes. ``LAST_SCORE`` and ``LAST_RESULT``
follow every classified pixel, dark ones included. For a dark pixel the
template, class and hit fields are those of the winner as if it were not dark,
and ``dark`` is 1. A write of ``DARK_FLOOR`` during traffic takes effect from
one pixel on, for each pixel's dark bit and vote alike, and at the latest for
every pixel whose last beat is taken after the write completes.
``irq`` is high while any bit of
``IRQ_STATUS & IRQ_ENABLE`` is set, from the ``pclk`` edge after a bit and
its enable are both set to the edge after either is cleared, where a bit that
the core sets or clears is seen on ``pclk`` through its synchronizer. Writing ``FRAME_ERRORS`` or ``OVERFLOWS``
(any value) clears it, which clears its ``IRQ_STATUS`` bit within a few
``pclk`` cycles. ``STATUS.idle`` is 1 while the core sees ``enable`` = 0, has sampled
``CTRL.enable`` since its reset and holds no pixel, result, open object or
untaken record. It is 0 while the core
is in reset.

The access ends with ``apb_slverr`` and has no effect when:

* the address is not in the table above;
* it writes ``ID``, ``CONFIG``, ``STATUS``, ``IRQ_STATUS``, ``LAST_SCORE``,
  ``LAST_RESULT`` or ``LINES``;
* it is a core-side access whose access phase begins while
  ``STATUS.core_reset`` is 1, or the core enters reset before it has carried
  the access out;
* it writes ``TEMPLATE_ADDR`` with a template that does not exist (column
  field ``apb_wdata[11:8]`` of 6 or more);
* it reads or writes ``TEMPLATE_DATA`` or ``CLASS[t]`` while the core sees
  ``enable`` = 1 or is not idle (checked in the core when the access is
  carried out);
* it reads or writes ``CLASS[t]`` for a template that does not exist
  (0x0460-0x04FC, 0x0560-0x05FC, 0x0660-0x06FC and 0x0760-0x07FC).

Template window. ``TEMPLATE_ADDR`` points at a pair of bands of one template.
A write of ``TEMPLATE_DATA`` stores two references, ``[11:0]`` at band b and
``[27:16]`` at band b + 1, and a read returns the two stored there. Either
access then advances the pointer by one pair. After the last pair of a
template it moves to band 0 of the next existing template (from 0x17 to
0x40, for example), and after template 0xD7 to template 0. A failed access
leaves the pointer unchanged.

A core-side access is carried out exactly once or not at all, with one
exception: a ``TEMPLATE_DATA`` write stores its two bands in two SRAM words
one after the other, so a core reset that arrives between them leaves band b
written and band b + 1 unchanged. Such an access always ends with
``apb_slverr``, and software repeats it. A core reset that arrives after the
core has carried out an access, but before the APB side has completed it, can
still end the access with ``apb_slverr``.
APB-side registers answer after one wait state. On the ``pclk`` edge on which
``apb_ready`` rises, one edge before the access completes, a write to them
takes effect and a read of them takes the values held before that edge.
``apb_rdata`` is 0 on
writes and on any access that ends with ``apb_slverr``. The pointer and
the core-side registers keep their values over an APB reset, and are cleared
by a core reset. Template and class-table contents are kept over both resets.

Resets
------

Both resets are asynchronous inputs, active low. Each is synchronized in its
own domain, assertion included, and ``test_mode`` = 1 passes the pins
straight through for scan.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 8 ``clk`` and 4 ``pclk`` cycles (80 ns with nominal clocks)
     - input, buffer, pipeline, result FIFO, labeler, object table, previous
       line, record output, core-side registers and counters
     - ``CTRL``, ``IRQ_ENABLE``, template and class-table contents
   * - ``presetn``
     - 4 ``pclk`` and 8 ``clk`` cycles (80 ns with nominal clocks)
     - ``CTRL`` (so ``enable`` falls and the core flushes), ``IRQ_ENABLE`` (to
       its reset value), the
       APB side of the crossing
     - everything in the core, template and class-table contents

Both clocks must run during either reset. Outside a reset either clock may
stop, and a core-side access completes only while both run. Template and
class-table contents survive a reset because the reset asserts on a ``clk``
edge: the flops that drive the SRAMs clear together, and no SRAM is enabled
while they change.

During a core reset ``pix_ready`` and ``rec_valid`` are low from the
moment ``rst_n`` falls, whatever the state before it, and
``STATUS.core_reset`` is 1. The core-in-reset flag is set in the ``pclk``
domain as soon as ``rst_n`` falls and clears two ``pclk`` edges after it
rises. ``STATUS`` reads it through a two-flop synchronizer, so
``STATUS.core_reset`` is 1 from the second ``pclk`` edge after ``rst_n`` falls
to the fourth after it rises. A core-side access whose access phase begins
while ``STATUS.core_reset`` is 1 ends with ``apb_slverr`` and is not carried
out. A pending access also ends with ``apb_slverr``, and the
section APB registers says when the core may have carried it out first. The
core leaves reset waiting for the request of the crossing to fall before it
accepts another.

``apb_ready`` is low from the second ``pclk`` edge after ``presetn`` falls
until the APB side leaves reset, and ``pix_ready`` is low from the fourth
rising edge of ``clk`` after ``presetn`` falls. The APB side leaves reset two
``pclk`` edges after ``presetn`` rises, and an access that starts in the first
cycle after it rises is held with wait states until then and completes
normally. A core-side access that is cut by an APB reset is either carried
out once or not at all. The core sees the APB reset through a flag of its own,
which it treats as ``enable`` = 0.

The core's ports need up to 4 ``clk`` cycles after ``rst_n`` rises to leave
reset. A pixel beat offered in the first cycle after ``rst_n`` rises waits for
``pix_ready``. An APB access in the first cycle after ``rst_n`` rises ends
with ``apb_slverr`` if it is core-side, while ``STATUS.core_reset`` is 1, and
otherwise completes normally.

Partition ``sam_partition``
---------------------------

The top broadcasts each normalized pixel band by band to all four partitions
on shared nets. A partition holds 24 templates (``COLUMNS`` x 4) in two
256x48 SRAMs. Word ``{slot[1:0], band[5:0]}`` of SRAM A holds the references
of slot ``slot``, band ``band`` for columns 0 to 2 (lane ``c`` in bits
``12c+11:12c``). SRAM B holds columns 3 to 5 the same way in its lanes 0 to 2
(column ``c`` in lane ``c - 3``). The fourth lane (bits 47:36) of each word is
never written, and its read data is ignored.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset from the top, active low
   * - ``bc_data``
     - in
     - 12
     - normalized sample, or configuration address or data
   * - ``bc_valid``
     - in
     - 1
     - high in each of the 256 cycles of a pixel's broadcast
   * - ``bc_first``
     - in
     - 1
     - high in the first cycle of a pixel's broadcast
   * - ``cfg_op``
     - in
     - 2
     - 0 idle, 1 address beat, 2 write beat, 3 read
   * - ``cfg_sel``
     - in
     - 1
     - this partition is addressed by ``cfg_op``
   * - ``rpt_data``
     - out
     - 12
     - report beats and read data, 0 otherwise
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - two scan chains

Every input is registered at the port, ``rst_n`` included, and every output
is driven by a register. Cycle numbers below count rising edges of ``clk``
after edge 0, the edge at which the port registers take ``bc_first`` = 1.

Broadcast. During a pixel, band b is on ``bc_data`` for the four cycles taken
at edges 4b to 4b + 3, and at edge 4b + s each column accumulates
``bc_data * ref[slot s][band b]`` of its own lane into its accumulator s. A new
pixel can start at edge 256, directly after the last band. A pixel is in the
partition from edge 0 to edge ``RPT_EDGE`` + 2, and ``cfg_op`` is 0 while any
pixel is in the partition.

Scores are exact for any 12-bit samples and references, normalized or not:
the accumulators have 30 bits, and 64 products of at most 4095 x 4095 add up
to less than 2^30. The top sends normalized samples, whose scores reach about
2^27 at most.

Report. ``RPT_EDGE`` = 263 (a package constant). The partition's best score
and template (``{column, slot}``, lowest on ties) form 36 bits
``{score[29:0], column[3:0], slot[1:0]}``. ``rpt_data`` carries bits 35:24
after edge ``RPT_EDGE``, bits 23:12 after edge ``RPT_EDGE`` + 1 and bits 11:0
after edge ``RPT_EDGE`` + 2, one beat a cycle. The top registers each beat at
its input one edge later, compares the registered beats and registers the
merged best at edge ``RPT_EDGE`` + 4.

Configuration. Only a partition with ``cfg_sel`` = 1 acts on ``cfg_op``.
An address beat takes ``bc_data`` = ``{column[3:0], slot[1:0], band[5:0]}``.
A write beat writes ``bc_data`` into that column's lane of word
``{slot, band}`` and leaves the other lanes unchanged. A read returns that lane
on ``rpt_data`` in the single cycle after edge ``CFG_READ_EDGE`` = 6 counted
from the edge that takes the read beat. The top sends at most one beat a
cycle, no beat in the 8 cycles after a read, and no pixel in those cycles
either (template accesses need the core stopped and empty). An address with column 6 or
more selects no SRAM, so a write has no effect and a read returns 0. The top
never sends one, because the core refuses such templates.

Requests inside a read's quiet cycles. The top's configuration engine sends
the next beat no earlier than 9 edges after a read beat, and starts no pixel
while a template access is in progress. The partition's outcome is still
fixed for most requests in those cycles. With the read beat taken at edge n
and the other request at edge n + k:

.. list-table::
   :header-rows: 1

   * - request at edge n + k
     - k
     - outcome
   * - read beat
     - 1 to 8
     - both reads return the addressed lane, each in the single cycle after
       its own edge 6
   * - address beat
     - 1
     - the first read returns the lane of the new address
   * - address beat
     - 2, 3
     - not defined: the read takes its word from the old address and its lane
       from the new column, whose SRAM may not have been read
   * - address beat
     - 4 to 8
     - the read returns the lane of the old address, and later beats use the
       new one
   * - write beat
     - 1
     - the write comes first, and the read returns the new value
   * - write beat
     - 2
     - not defined: the read and the write meet at one SRAM edge
   * - write beat
     - 3 to 8
     - the read returns the old value, and the write takes effect
   * - first beat of a pixel
     - 1
     - the read returns its column's lane of word 0 (slot 0, band 0), and
       the pixel is reported as usual
   * - first beat of a pixel
     - 2 to 8
     - the read and the pixel are both unaffected

A beat with ``cfg_sel`` = 0 has no effect at any time. A pixel whose
``bc_valid`` falls before its 256th cycle is not defined. The top never
sends one, because a pixel's broadcast starts only when it can run to its
end.

Reset. ``rst_n`` is driven on ``clk`` edges and taken by a register at the
port, so the partition's reset follows the port by one edge. Let edge k be
the first edge that samples ``rst_n`` = 0, and edge j the first edge after it
that samples ``rst_n`` = 1. The minimum length is one cycle (``rst_n`` low at
one rising edge, j = k + 1). The partition takes no input at edges k to j,
and acts on a beat or on the first beat of a pixel from edge j + 1, the first
cycle after the reset ends. The top leaves reset one edge before its
partitions, so it sends nothing earlier.

.. list-table::
   :header-rows: 1

   * - a partition reset
     - effect
   * - clears
     - the port registers, the address register (column 0, slot 0, band 0),
       every read return and report beat due after edge k or later, and
       ``rpt_data``, which is 0 from edge k until a read or pixel taken from
       edge j + 1 returns
   * - keeps
     - template contents, and every write beat taken at edge k - 1 or
       earlier
   * - loses
     - a write beat taken at edge k
   * - leaves as they are
     - accumulators, running bests and the compare tree, which every pixel
       starts again at band 0

A pixel cut by a reset is never reported, and the next one is reported as
usual, even if it starts at edge j + 1.
