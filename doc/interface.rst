Coleraine-RXEQ interface
========================

Every port of ``rxeq`` is listed below with its side of the block, its
direction and its clock. The streaming ports use a valid and ready handshake:
a word is transferred in a cycle in which both are high, a valid word is held
unchanged until it is transferred, and valid never depends on ready in the
same cycle. The arithmetic behind the values is given in the Coleraine-RXEQ
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - south
     -
     - core clock, 137.5 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - async
     - core reset, low active
   * - ``reg_clk``
     - in
     - 1
     - south
     -
     - register port clock, 50 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - south
     - async
     - register port reset, low active
   * - ``smp_valid``
     - in
     - 1
     - west
     - ``clk``
     - sample valid
   * - ``smp_ready``
     - out
     - 1
     - west
     - ``clk``
     - sample accepted when high with ``smp_valid``
   * - ``smp_sof``
     - in
     - 1
     - west
     - ``clk``
     - first sample of a frame
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - west
     - ``clk``
     - sample, Q7.5
   * - ``dec_valid``
     - out
     - 1
     - east
     - ``clk``
     - decision valid
   * - ``dec_ready``
     - in
     - 1
     - east
     - ``clk``
     - decision taken when high with ``dec_valid``
   * - ``dec_sof``
     - out
     - 1
     - east
     - ``clk``
     - first decided symbol of a frame
   * - ``dec_sym_i``, ``dec_sym_q``
     - out
     - 5 each
     - east
     - ``clk``
     - symbol index s, sign-extended
   * - ``dec_soft_i``, ``dec_soft_q``
     - out
     - 16 each
     - east
     - ``clk``
     - folded soft value, Q8.8
   * - ``hdr_valid``
     - in
     - 1
     - north
     - ``clk``
     - header valid
   * - ``hdr_ready``
     - out
     - 1
     - north
     - ``clk``
     - header accepted when high with ``hdr_valid``
   * - ``hdr_mod``
     - in
     - 4
     - north
     - ``clk``
     - profile code, bits per symbol (2 to 10)
   * - ``hdr_ver``
     - in
     - 3
     - north
     - ``clk``
     - version that the far end applies
   * - ``tap_valid``
     - out
     - 1
     - north
     - ``clk``
     - message word valid
   * - ``tap_ready``
     - in
     - 1
     - north
     - ``clk``
     - word taken when high with ``tap_valid``
   * - ``tap_last``
     - out
     - 1
     - north
     - ``clk``
     - last word of a message
   * - ``tap_data``
     - out
     - 32
     - north
     - ``clk``
     - message word
   * - ``reg_req``
     - in
     - 1
     - south
     - ``reg_clk``
     - access request
   * - ``reg_we``
     - in
     - 1
     - south
     - ``reg_clk``
     - write when high
   * - ``reg_addr``
     - in
     - 8
     - south
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - south
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - south
     - ``reg_clk``
     - access complete
   * - ``reg_rdata``
     - out
     - 32
     - south
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - south
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 9
     - south
     - chains 0 to 7 on ``clk``, 8 on ``reg_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - south
     - as ``scan_in``
     - scan chain outputs

Samples
-------

Samples are paired into symbols in order of arrival from the core reset: the
first sample of a symbol, then its second. ``smp_sof`` is read only on a
first sample. ``smp_sof`` on a second sample starts no frame and sets the
flag SOF_MISALIGNED.

The port accepts a symbol's first sample only when the decision FIFO has
room for that symbol and every symbol in flight, so the pipeline never stalls
once a symbol has started. With ``smp_valid`` and ``dec_ready`` held high the
port takes one symbol every ``SYMBOL_CYCLES`` cycles. A symbol whose second
sample has not arrived holds the FFE's last pass, not the samples already
accepted.

Decisions
---------

Each decision word carries the symbol index s(k) and the soft value f(k) of
one symbol, in symbol order, through an eight-entry FIFO. ``dec_sof`` is high
on the decision of y(k0 + 4), where k0 is the first symbol of a frame. The
decision of symbol k leaves the FIFO no earlier than 5 cycles after the
second sample of symbol k was accepted.

Frame header
------------

``hdr_ready`` is high whenever the core is out of reset, so a header is taken
in the cycle it is offered. The header register keeps the last header's
version and its profile, if the code is valid. A header accepted in an
earlier cycle than a frame's first sample applies to that frame. A header
accepted in the same cycle as a frame's first sample, or later, applies to
the next frame.

Tap messages
------------

A message is the version word and eight tap words, the ninth marked by
``tap_last``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - [2:0]
     - version
   * - 0
     - [11:8]
     - profile code the set was quantized for, and for the all-zero
       start-up set the header register's profile after the header that
       issues it
   * - 1 to 8
     - [31:16]
     - b_j, I component, Q3.13
   * - 1 to 8
     - [15:0]
     - b_j, Q component, Q3.13

All other bits of word 0 are zero. The far end keeps a message only when
``tap_last`` is on its ninth word. The order of events at this port is given
in the table of concurrent requests below.

The far end must keep two bounds, on which the block's start-up after a core
reset rests:

- A word taken on ``tap_data`` reaches the far end within 1,024 ``clk``
  cycles.
- A set that the far end holds whole is applied, or passed over for a later
  version, at the latest in the frame of the fourth header that the block
  accepts after the set's last word reached the far end. The header of that
  frame reports the set or the later version.

A far end that applies a set at its next frame keeps both with room to
spare.

Register port
-------------

The register port is a four-phase request and acknowledge handshake in
``reg_clk``. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata``, holds them until ``reg_ack`` is high, then lowers ``reg_req``
and waits for ``reg_ack`` to fall before the next request. Read data is valid
on ``reg_rdata`` from the cycle in which ``reg_ack`` rises until ``reg_req``
falls. An access takes about five ``reg_clk`` cycles and three ``clk``
cycles. Each access is served exactly once in the core.

Addresses are word addresses. Reads of unused addresses return zero and
writes to them are ignored. Every writable field lies in bits 11 to 0,
and bits 31 to 12 of ``reg_wdata`` are not stored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5258_xxyy
     - [15:8] ``MAC_UNITS``, [7:0] ``REF_TAP``
   * - 0x01
     - CONTROL
     - RW
     - 0x0000_0443
     - [0] ADAPT_FFE, [1] ADAPT_FB, [7:4] MU_FFE, [11:8] MU_FB, other bits
       read as zero
   * - 0x02
     - STATUS
     - RO
     - 0x0000_0002
     - [3:0] range profile, [6:4] active replica version, [7] active set
       valid, [10:8] newest version N, [13:12] state (0 WAIT, 1 STARTING,
       2 ADAPTING), [14] a message is in flight
   * - 0x03
     - FLAGS
     - W1C
     - 0
     - [0] UNKNOWN_VERSION, [1] INVALID_PROFILE, [2] SOF_MISALIGNED, [3]
       reserved, reads as zero
   * - 0x04
     - WINDOW_FULL_COUNT
     - RO, write clears
     - 0
     - [15:0] profile changes refused with seven versions unconfirmed,
       saturating
   * - 0x05
     - HISTORY_COUNT
     - RO
     - 0
     - [8:0] entries in the history, at most 256
   * - 0x06
     - CAPTURE_CONTROL
     - RW
     - 0
     - write: [0] 1 re-arms, keeps the write address, and during the 128
       symbols ends the count, so the next trigger starts a new one; read:
       [0] frozen, [15:8] next write address
   * - 0x07
     - CAPTURE_ADDR
     - RW
     - 0
     - [7:0] capture word to read; a write starts the read
   * - 0x08
     - CAPTURE_DATA_LO
     - RO
     - 0
     - bits [31:0] of the word read
   * - 0x09
     - CAPTURE_DATA_HI
     - RO
     - 0
     - bits [63:32] of the word read
   * - 0x20 to 0x33
     - FFE_TAP0 to FFE_TAP19
     - RO
     - c_8 = 0x2000_0000
     - [31:16] I, [15:0] Q of the working tap, Q3.13
   * - 0x38 to 0x3F
     - FB_TAP1 to FB_TAP8
     - RO
     - 0
     - [31:16] I, [15:0] Q of the working estimate b'_j, Q3.13

The ID register reads 0x5258_0408 with four units. A CAPTURE_DATA read that
follows the CAPTURE_ADDR write returns the addressed word, because the read
is done within 8 ``clk`` cycles of the write, which is shorter than one
access.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A FLAGS bit sets in the cycle in which a write clears it
     - the bit stays set
   * - A write to WINDOW_FULL_COUNT in the cycle of a counted event
     - the counter reads 1 afterwards
   * - A write to CONTROL while a symbol's update is in progress
     - the order is free: the update uses the old or the new fields, never a
       mix within one symbol
   * - A read of STATUS or of a tap while it changes
     - the order is free: the value before or after the change is returned
   * - A header and a frame's first sample in one cycle
     - the header applies to the next frame
   * - Two headers before one frame start
     - the later one applies
   * - A header that issues a version while a message of an older version
       is in flight
     - the old message is cut as the specification describes, then the new
       version is sent
   * - A re-send request while a message of N is in flight
     - no second message is started
   * - A re-send request and a new version in one cycle
     - the new version is sent
   * - A profile change with seven versions unconfirmed
     - N is re-sent and WINDOW_FULL_COUNT counts
   * - A profile change in STARTING
     - no version is issued; the start-up set is re-sent until reported
   * - A version issued with the number of the active or pending set
     - that set is stale and is loaded again at the next frame start
   * - A history entry and a profile-changing header in one cycle
     - one version is issued, quantized for the new profile from the
       averages held at h + 2
   * - Port A writes and port B reads of the version store in one cycle
     - never the same address in one cycle, because port B reads each tap
       ahead of any port A write of that tap (the specification's section on
       memories)
   * - A capture write and a capture read in one cycle
     - the write goes first and the read follows in the next free cycle
   * - A register access and a core reset
     - served once after the reset, unless ``reg_ack`` was already set
   * - A register access and a register reset
     - the access ends; a write already served stays written

Respin changes
--------------

The respin changes no port. It changes the rule by which a frame header sets
the range at a frame start, and it gives bit 3 of FLAGS a function.

Frame header
~~~~~~~~~~~~

Once the block is adapting (STATUS state 2), a header moves the range only
if it reports the newest version N and changes no profile. Any other header
keeps the range that STATUS [3:0] shows, from the frame to which the header
applies. The frame to which a header applies follows the same lead rule as
in the base. The first such header after a profile change moves the range
to the new profile and swaps in N at the same frame start. If the profile
change was refused with seven versions unconfirmed, N was quantized for an
earlier profile, and the range moves with it. Before the block adapts, every
header with a valid code moves the range, as in the base.

FLAGS
~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bit
     - Access
     - Reset
     - Function
   * - 0x03
     - FLAGS
     - [3] RESEND_ALARM
     - W1C
     - 0
     - set when a message re-sending N starts while the requesting header
       reports a version two or more behind N, modulo 8

The other FLAGS bits are unchanged, and bits 31 to 4 read as zero. The core
reset clears RESEND_ALARM and the register reset does not.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - RESEND_ALARM sets in the cycle in which a write clears it
     - the bit stays set
   * - A FLAGS write with bit 3 clear while RESEND_ALARM is set
     - the bit stays set
   * - A re-send request while a message of N is in flight
     - no message starts and RESEND_ALARM does not set
   * - A core reset and a RESEND_ALARM set in one cycle
     - the bit is clear after the reset
   * - A core reset during a FLAGS write that clears RESEND_ALARM
     - the bit is clear after the reset, and the write is served once more
       on the reset state unless ``reg_ack`` was already set
   * - A register reset while RESEND_ALARM is set
     - the bit stays set
   * - A register reset during a FLAGS write that clears RESEND_ALARM
     - the bit is cleared if the core served the write before the reset,
       and is kept otherwise; a RESEND_ALARM set after the serve stays set
   * - A header that confirms N and a frame's first sample in one cycle
     - the header applies to the next frame, with its range decision
   * - A header that reports N and a history entry that issues N + 1 in the
       same cycle
     - the header confirms, and the range follows its profile
