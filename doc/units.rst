Units of the RTL
================

The RTL is split so that each unit has one owner file and a small interface.
Widths come from ``sam_pkg``. Every unit runs on ``clk`` unless noted, and
takes the synchronized core reset ``rst_n`` (active low, asserted and released
on a ``clk`` edge).

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``tropea_sam``
     - top: reset synchronizers and flags, ``sam_apb``, ``sam_core_port``,
       ``sam_core``, four ``sam_partition`` (``u_part0`` to ``u_part3``)
   * - ``sam_apb`` (``pclk``)
     - APB3 slave, APB-side registers, request side of the crossing
   * - ``sam_core_port``
     - acknowledge side of the crossing, drives the core register bus
   * - ``sam_core``
     - all top core logic: ``sam_pixel_in``, ``sam_rsqrt``, ``sam_broadcast``,
       ``sam_cfg_engine``, ``sam_merge``, ``sam_classify``,
       ``sam_result_fifo``, ``sam_core_regs``, ``sam_labeler``
   * - ``sam_labeler``
     - labeling, alias table, free list, votes and descriptors, close, record
       output
   * - ``sam_partition``
     - port registers, sequencer, two SRAMs, ``COLUMNS`` MAC columns, best
       tree, report, configuration
   * - wrappers
     - ``sam_sram_1p_256x48``, ``sam_sram_1p_256x16``, ``sam_sram_1p_256x64``,
       ``sam_sram_1p_64x64``, ``sam_sram_2p_256x16``, ``sam_clock_gate``,
       ``sam_sync``, ``sam_reset_sync``, ``sam_reset_flag``

SRAM wrappers read in the cycle after the edge that takes ``en`` with
``write`` = 0 (two-port: ``read_en``). Read data must be captured by a flop
with no logic in front of it. ``wmask`` bits that are 1 are written.

Core register bus
-----------------

Between ``sam_core_port`` and ``sam_core`` (``sam_core_regs``).

.. list-table::
   :header-rows: 1

   * - signal
     - dir (from ``sam_core_port``)
     - description
   * - ``creg_valid``
     - out
     - one-cycle strobe: carry out one access
   * - ``creg_write``, ``creg_addr[15:0]``, ``creg_wdata[31:0]``
     - out
     - the access, stable from the strobe until ``creg_done``
   * - ``creg_done``
     - in
     - one-cycle strobe, exactly one per ``creg_valid``, one or more cycles later
   * - ``creg_rdata[31:0]``, ``creg_error``
     - in
     - valid with ``creg_done``

Levels between the sides
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - description
   * - ``core_enable``
     - ``tropea_sam``, ``sam_core``
     - ``CTRL.enable`` synchronized to ``clk``, forced to 0 while the APB
       side is in reset
   * - ``core_idle``
     - ``sam_core``, ``sam_apb``
     - ``STATUS.idle`` before synchronization
   * - ``core_overflow``, ``core_framing``
     - ``sam_core``, ``sam_apb``
     - ``OVERFLOWS`` != 0 and ``FRAME_ERRORS`` != 0, from flops

``sam_apb`` synchronizes every level it takes from the core with
``sam_sync``.

Result stream
-------------

From ``sam_classify`` through ``sam_result_fifo`` to ``sam_labeler``, in
order, valid/ready.

.. list-table::
   :header-rows: 1

   * - signal
     - description
   * - ``res_kind[1:0]``
     - ``RES_PIXEL``, ``RES_LINE_END``, ``RES_FLUSH``
   * - ``res_x[7:0]``
     - pixel position in its line
   * - ``res_fg``
     - pixel is not background
   * - ``res_vote[3:0]``
     - counter the pixel votes in (0 for foreign)

A line end follows the last pixel of every line, full or short. A flush
follows the line end of the last line when ``enable`` falls. The labeler
outputs ``lab_idle`` (no open object, no pending free, no record waiting,
nothing in progress), ``lab_overflow`` (one-cycle strobe for each refused
pixel) and drives ``rec_valid`` and ``rec_data`` from flops.

Partition bus
-------------

``sam_core`` drives ``bc_data[11:0]``, ``bc_valid``, ``bc_first`` and
``cfg_op[1:0]`` from flops, shared by the four partitions, and
``cfg_sel[3:0]`` (one bit for each partition). It takes ``rpt_data`` of each
partition as ``rpt_data[47:0]`` (partition p in bits ``12p+11:12p``) straight
into the merge, with no register in front of the compare.

Ports of ``sam_core``
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
   * - ``core_enable``
     - in
     - 1
   * - ``creg_valid``, ``creg_write``, ``creg_addr``, ``creg_wdata``
     - in
     - 1, 1, 16, 32
   * - ``creg_done``, ``creg_rdata``, ``creg_error``
     - out
     - 1, 32, 1
   * - ``core_idle``, ``core_overflow``, ``core_framing``
     - out
     - 1 each
   * - ``pix_valid``, ``pix_data``, ``pix_sol``, ``pix_ready``
     - in, in, in, out
     - 1, 12, 1, 1
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - out, in, out
     - 1, 1, 64
   * - ``bc_data``, ``bc_valid``, ``bc_first``, ``cfg_op``, ``cfg_sel``
     - out
     - 12, 1, 1, 2, 4
   * - ``rpt_data``
     - in
     - 48

Ports of ``sam_labeler``
------------------------

``clk``, ``rst_n``, ``scan_en``; ``res_valid``, ``res_ready`` (out),
``res_kind[1:0]``, ``res_x[7:0]``, ``res_fg``, ``res_vote[3:0]``;
``lab_idle``, ``lab_overflow`` (out); ``rec_valid`` (out), ``rec_ready``,
``rec_data[63:0]`` (out).

The labeler takes a pixel result in ``ST_IDLE`` and decides its label in the
states below. The alias table is read twice, each time into a register of its
own, so the 64-entry read and the root compare that uses it fall in different
cycles.

.. list-table::
   :header-rows: 1

   * - state
     - work
   * - ``ST_READ``
     - reads the above-right label (position x + 1) from the previous-line
       SRAM and compares x + 1 with the previous line's length
   * - ``ST_WAIT``
     - ``label_capture`` takes the SRAM's read data; the group's label (above,
       else above-left) is looked up into ``above_root``
   * - ``ST_RIGHT_LOOKUP``
     - ``label_capture`` is looked up into ``right_root``, and the
       above-right label with its valid bit goes into ``right_label``
   * - ``ST_DECIDE``
     - root compare, action, target and merged ID, from flops only
   * - ``ST_COMMIT``
     - writes the pixel's label and shifts the window; the commit strobes
       update the alias table and the object sets at the end of the cycle

A pixel then takes 6 cycles from ``ST_IDLE`` to the end of ``ST_COMMIT``,
10 for a new object or a vote and 26 for a merge, well within its 256. The
next pixel's first lookup comes at least six cycles after the alias table
was written, so the table needs no bypass.

Test cases
----------

The model writes each case into its own folder under ``tests/cases``, as
plain hex files that ``$readmemh`` reads, one value a line.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - content
   * - ``params.hex``
     - 8
     - [0] lines, [1] records, [2] ``DARK_FLOOR``, [3] 1 if the case ends
       with ``enable`` cleared (a flush), [4] framing errors expected,
       [5] overflows expected, [6] and [7] 0
   * - ``templates.hex``
     - ``TEMPLATES`` x 64
     - 12-bit references of the existing templates in ascending template
       number, bands 0 to 63 for each
   * - ``class.hex``
     - ``TEMPLATES``
     - 16-bit class-table entries in the same order
   * - ``palette.hex``
     - 64 x 64
     - 64 spectra of 64 bands, 12 bits each
   * - ``lines.hex``
     - lines x 256
     - palette index (0 to 63) of each pixel; 0xFF ends the line early, and
       the next line starts with ``pix_sol`` on the following beat
   * - ``expect.hex``
     - records
     - 64-bit records in the order they leave, including those of the
       final flush

A line that ends early is still driven as whole pixels. After the last line,
a case with a flush clears ``enable`` once the last pixel has been taken.
