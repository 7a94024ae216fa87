Coleraine-RXEQ specification
============================

Coleraine-RXEQ is the receive equalizer of one carrier of a microwave
backhaul modem. The far-end transmitter sends Tomlinson-Harashima precoded
QAM. The block equalizes the received samples with a fractionally spaced
feed-forward equalizer, slices them modulo the range of the current
adaptive-modulation profile, rebuilds the transmitted sequence with a replica
of the far-end precoder, and estimates the feedback set that the far end
should precode with. That estimate is averaged over a long history and sent
back to the far end over the tap message port, version by version, until a
frame header confirms it. The modem places two instances of the block, one
for each carrier.

The block is one flat hardened level, ``rxeq``, on IHP SG13G2. It contains
ten SRAM macros and is closed at 137.5 MHz at the slow corner.

The ports and registers are specified in the Coleraine-RXEQ interface
specification, which is the reference for verification. This document gives
the function, the arithmetic, the timing and the physical plan. The Python
reference model (``model/rxeq_model.py``) implements the arithmetic of the
section on the symbol-level model bit-exactly.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock ``clk``
     - 137.5 MHz (7.272 ns)
   * - Register port clock ``reg_clk``
     - 50 MHz (20 ns), asynchronous to ``clk``
   * - Scan shift
     - 25 MHz (40 ns) on both clock ports
   * - Samples
     - complex, 12-bit I and Q, two per symbol
   * - Feed-forward equalizer
     - 20 complex taps, T/2 spaced
   * - Feedback set
     - 8 complex taps
   * - Multiply-accumulate units, ``MAC_UNITS``
     - 3, 4 or 5 (package ``rxeq_pkg``)
   * - Cycles per symbol, ``SYMBOL_CYCLES``
     - ceil(20 / ``MAC_UNITS``): 7, 5 or 4
   * - Symbol rate
     - 19.6, 27.5 or 34.4 Mbaud
   * - Profiles
     - 2 to 10 bits per symbol (4- to 1024-QAM)
   * - Decision delay, ``REF_TAP`` / 2
     - 4 symbols (``REF_TAP`` = 8)
   * - Adaptation delay, ``LMS_DELAY``
     - 3 symbols

The value of ``MAC_UNITS`` was chosen after the first synthesis as the
setting whose cell count comes nearest the first estimate of 32,000 placed
cells, which is the least setting, 3. The counts at each setting are recorded
in the run records, and the planned size was then corrected to 92,000 logic
cells at synthesis (Floorplan, Planned size).

Profiles and the decision grid
------------------------------

A profile of b bits per symbol has 2^mI levels in the I dimension and 2^mQ
levels in the Q dimension, with mI = ceil(b/2) and mQ = floor(b/2). Odd
values of b give rectangular constellations (32-QAM is 8 by 4). The modem's
gain control keeps the decision distance constant, so the decision grid is
the same for every profile. In grid units the symbol values of a dimension
with m bits are the odd integers from -(2^m - 1) to 2^m - 1, and the modulo
interval is [-2^m, 2^m). A profile change alters only m.

Profile codes are the value of b (2 to 10) on ``hdr_mod``. Other codes are
invalid.

Fixed-point formats
-------------------

Qa.f denotes a two's-complement number with a bits left of the binary point
(the sign included) and f bits right of it. Every quantity below is given per
component, I and Q alike.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - sample r
     - Q7.5, 12 bits
     - 32 LSBs per grid unit
   * - FFE tap c
     - Q3.13, 16 bits
     - bits [23:8] of the tap's 24-bit accumulator
   * - FFE accumulator
     - 24 bits, LSB 2^-21
     - saturating
   * - lane product r c
     - 28 bits, LSB 2^-18
     -
   * - FFE sum
     - 34 bits, LSB 2^-18
     - cannot overflow
   * - equalizer output y
     - Q8.8, 16 bits
     - sum shifted right by 10 (floor), saturated
   * - folded output and soft decision
     - Q8.8, 16 bits
     - within [-2^m, 2^m)
   * - symbol index s
     - m bits, sign-extended to 5
     - decision a = 2s + 1
   * - extended decision v
     - integer, 10 bits
     - odd
   * - precoder output x
     - Q8.8, 16 bits
     - within [-2^m, 2^m)
   * - feedback tap b, b'
     - Q3.13, 16 bits
     - b' is bits [23:8] of a 24-bit accumulator
   * - error e
     - exact, LSB 2^-8
     - only its sign bits are used
   * - tap history entry
     - two Q3.13 words, I in [31:16], Q in [15:0]
     -
   * - running sum
     - 24 bits per component
     -
   * - average
     - Q3.13
     - saturated

Here "floor" is the arithmetic right shift, and sat16(z) limits z to
[-32768, 32767]. wrap_m(z), for a Q8.8 value z, keeps the low m + 9 bits of z
and sign-extends them, which folds z into [-2^m, 2^m).

Symbol-level model
------------------

Symbols are numbered k = 0, 1, 2 ... from the first symbol accepted after a
core reset. Symbol k consists of the samples r(2k) and r(2k+1), accepted in
that order. The newest sample of a symbol is therefore its second sample.
To keep the equations in the usual form, the samples are indexed here so that
n(k) = 2k + 1 is the index of symbol k's second sample, and r(n) = 0 for
every n < 0. Complex products are ordinary complex products and conj() is the
complex conjugate.

Feed-forward equalizer
~~~~~~~~~~~~~~~~~~~~~~

The FFE forms, with the tap set C(k) that symbol k uses::

    acc(k) = sum over i = 0..19 of c_i(k) * r(n(k) - i)
    y(k)   = sat16(floor(acc(k) / 2^10))

Tap i = 0 multiplies the newest sample. ``REF_TAP`` = 8 is the reference tap.
After a core reset c_8 = 1.0 (8192 in I, 0 in Q) and every other tap is zero,
so y(k) starts as r(n(k) - 8), the second sample of symbol k - 4. The
decision for y(k) is therefore the decision for the symbol that the far end
sent four symbols before symbol k.

Slicer
~~~~~~

With the range (mI, mQ) that applies to symbol k, each component is folded
and decided::

    f(k) = wrap_m(y(k))             soft decision
    s(k) = floor(f(k) / 2^9)        symbol index, -2^(m-1) .. 2^(m-1) - 1
    a(k) = 2 s(k) + 1               decision in grid units
    v(k) = (y(k) - f(k)) / 2^8 + a(k)

v(k) is the extended decision: the decision plus the modulo offset that the
fold removed. The decision port carries s(k) as ``dec_sym`` and f(k) as
``dec_soft``.

Precoder replica
~~~~~~~~~~~~~~~~

The far end precodes with the feedback set B = b_1 .. b_8 that it applies::

    p(k) = sum over j = 1..8 of b_j * x(k - j)         (exact, LSB 2^-21)
    x(k) = wrap_m(a(k) * 2^8 - floor(p(k) / 2^13))

The replica computes the same x(k) from v(k) in place of a(k), which gives
the same result because v(k) and a(k) differ by a multiple of 2^(m+1).
x(k) = 0 for k < 0. The replica uses the set and the range that the far end
used for that symbol, which the frame structure determines (section on
frames). When every decision is right, the replica's x(k) equals the far
end's bit for bit.

Feedback estimator
~~~~~~~~~~~~~~~~~~

The estimator holds its own feedback estimate B'(k) and forms the error::

    q(k) = sum over j = 1..8 of b'_j(k) * x(k - j)     (exact, LSB 2^-21)
    e(k) = y(k) - x(k) - floor(q(k) / 2^13)             (LSB 2^-8)

The sign of each component, sr and si, is +1 for a value of zero or more and
-1 otherwise. Every adapting symbol counts toward the history, whatever the
enables in CONTROL.

Sign-error updates
~~~~~~~~~~~~~~~~~~

Both sets adapt from the signs of e(k). Each tap has a 24-bit accumulator
whose top 16 bits are the tap. With g = sr + j si::

    FFE:      A_i <- satacc(A_i - shift(g * conj(R_i), 8 - MU_FFE))
    feedback: A'_j <- satacc(A'_j + shift(g * conj(X_j), 5 - MU_FB))

R_i is r(n(k) - i) as a 12-bit integer and X_j is x(k - j) as a 16-bit
integer. shift(z, s) is z * 2^s for s >= 0 and floor(z / 2^-s) for s < 0,
applied per component. satacc() limits each component to the 24-bit range.
MU_FFE and MU_FB are 4-bit fields of the CONTROL register (the interface
specification). The step of the FFE is 2^-(MU_FFE + 8) and that of the
feedback estimate is 2^-(MU_FB + 8), both relative to the data.

A symbol is adapting if the block was in the ADAPTING state (section on the
tap handoff) when the symbol's first sample was accepted. The flag travels
with the symbol, so a header that starts adaptation takes effect from the
first symbol whose first sample is accepted after the header's cycle. The
updates of symbol k are applied only if it is adapting and the field's
enable is set in CONTROL. A symbol whose update is held leaves its set as it
was.

Adaptation delay
~~~~~~~~~~~~~~~~

Let W(k) be the working set after the update of symbol k, with W(k) equal to
the reset set for k < 0. Symbol k uses the tap values of W(k - 3), both for
the FFE (C(k)) and for the error filter (B'(k)). ``LMS_DELAY`` is 3 for every
setting of ``MAC_UNITS``, with any gaps in the sample stream and any stalls at
the decision port. The FFE keeps the top 16 bits of W in a ring of three
snapshots, written after each symbol's update in symbol order. Symbol k reads
the snapshot of symbol k - 3, and its own update overwrites that snapshot only
after its last pass. The estimator reads its set later in the symbol, after
the update of symbol k - 1 has started, so two snapshots serve there. A single committed copy taken at a
symbol's first pass does not give a fixed delay: at three units a symbol's
first pass starts while some taps already hold the next symbol's update.

Tap history
~~~~~~~~~~~

Every 64th adapting symbol, counted from the start of adaptation, hands its B' (the top
16 bits of each accumulator after that symbol's update) to the history. The
history keeps the last 256 entries of each of the eight taps in one SRAM per
tap, a running sum per component, and the entry count n (at most 256). A new
entry is added to the sum, and once 256 entries exist the entry it overwrites
is subtracted. The average of each component is::

    R(n)   = floor((2^17 + n) / (2 n))          round(2^16 / n), 1 <= n <= 256
    avg    = sat16(floor((sum * R(n) + 2^15) / 2^16))
    avg    = 0 for n = 0

R(256) is 256, so a full history averages as the sum shifted right by eight
bits with rounding. The averages are recomputed after every entry and held in
registers. They are recomputed within 40 cycles of an entry and replaced all
at once, so a set quantized in that time uses the previous averages. No entry
is read before it has been written, so the SRAMs need no
clearing after power-up.

Quantization
~~~~~~~~~~~~

A set issued for a profile of b bits per symbol is the average rounded to
2^-(3 + b)::

    k     = 10 - b
    quant = sat16(floor((avg + 2^(k-1)) / 2^k) * 2^k)    for k > 0
    quant = avg                                          for k = 0

Fine steps are needed only by dense profiles, because the precoder's error
from a tap step grows with the number of levels.

Frames
------

``smp_sof`` marks the first sample of a frame, which must be the first sample
of a symbol. A frame is at least 16 symbols long. The header of frame f
carries the profile and the feedback version that the far end applies from
frame f on. A header that is accepted in an earlier cycle than the frame's
first sample applies to that frame. The least lead is therefore one cycle.

When the first sample of a frame is accepted, the block copies the header
fields held at that time into a frame rank: the frame's profile and the
frame's version. Later headers change only the header register, so a header
accepted after a frame's first sample applies from the next frame.

The frame-start flag travels with the symbol through the FFE, so it leaves
the FFE with y(k0 + 4), where k0 is the frame's first symbol. That output is
the frame's first decided symbol. The delayed flag, in that cycle:

- loads the range register from the frame's profile,
- swaps the replica's pending set into its active set, if one was loaded,
- may start the capture countdown, and
- leaves on ``dec_sof`` with that decision.

Symbols from y(k0 + 4) on are sliced with the new range and precoded with the
new set. The x(k - j) of earlier symbols are kept as they were, exactly as
the far end keeps them.

The pending set is loaded from the version store through port B when the
frame's first sample is accepted and the frame's version differs from the
active version, no set is active yet, or the active set is stale. A set is
stale when a version with its number has been issued since it was loaded,
which can happen after the version numbers wrap. The same applies to a
pending set between its load and the swap. The eight reads finish within 12
cycles, which is long before the delayed flag (at least 4 symbols and 16 cycles later). A frame's
version that has not been written since the core reset is not loaded, the
active set is kept, and the flag UNKNOWN_VERSION is set if the block is
adapting. An invalid profile code in a header leaves the header's profile as
it was and sets INVALID_PROFILE.

Tap handoff protocol
--------------------

Messages
~~~~~~~~

A message is nine words on ``tap_data``: a version word, then the eight tap
words b_1 to b_8. ``tap_last`` marks the ninth word. The version word holds
the version in bits [2:0] and the profile code it was quantized for in bits
[11:8], and zeros elsewhere. A tap word holds I in bits [31:16] and Q in bits
[15:0]. The far end keeps a message only if ``tap_last`` comes with its ninth
word, and discards any other word sequence that ends with ``tap_last``.

Versions
~~~~~~~~

Versions are numbered modulo 8. The version store holds the words of version
v at addresses 8v to 8v + 7. The newest issued version N is the one that the
block sends. The applied version A is the version field of the last accepted
header. The versions issued after A are unconfirmed. There are at most seven,
so a new version never overwrites the one that the far end applies.

A new version is issued:

1. once after a core reset, as the start-up set (below),
2. in ADAPTING, on a header whose profile differs from the header register's
   profile, quantized for the new profile, and
3. while adapting, as soon as N is confirmed and a history entry's averages
   have become ready since N was issued. Such a version is quantized for the
   profile in the header register.

In WAIT no header issues a version. After reset the header register holds
profile 2, which is also the reset value of the range register.

When seven versions are unconfirmed, a profile change issues no version. The
block re-sends N instead, and counts the event in WINDOW_FULL_COUNT. Any
version is valid under any profile, because both ends apply the stored words
with the current range.

Issue timing
~~~~~~~~~~~~

For a header accepted in cycle h that issues a version, the new version
number is registered as N at h + 1. At h + 2 the quantized averages are
loaded into the nine-word send buffer, and port A writes them to the version
store in the following eight cycles. The version word is offered at h + 3 and
the first tap word at h + 4 when ``tap_ready`` is high. A version issued by a
history entry follows the same steps from the cycle in which the entry's
averages are ready. When a version is issued in the cycle after another,
only the later one is stored and sent, and its version word can come at
h + 2, counted from the later issue.

Sending, re-sending and cuts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word that is offered stays on ``tap_data`` until it is accepted. A header
whose version field is not N requests a re-send of N, which starts a message
of N unless one is already being sent. With nothing in flight, the version
word of a re-send requested in cycle h is offered at h + 3. When a version
is issued while a message of an older version is in flight, that message is
cut: the next word offered after the word in progress carries
``tap_last``. If that closing word is the old message's ninth word, it
carries the old tap b_8, which the block keeps in a holding register when
the send buffer is refilled, so the far end receives a whole and correct
message. Otherwise the closing word is zero and the far end discards the
short message. The new message follows at once.
With ``tap_ready`` high from the header on, its first tap word is offered at
h + 4, or at h + 3 when the version was issued in the cycle after another,
and at h + 6 at the latest after a cut.

Start-up after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The far end is not reset with the block, so after a core reset the block
takes the far end's set as unknown. It holds both updates and the history,
the replica starts from zeros, and nothing is sent until the start-up set is
issued. The far end may hold whole messages that it received before the
reset and apply them at a later frame, reporting each in the header that
precedes its frame. The interface (Tap messages) bounds how late: a word
reaches the far end within 1,024 cycles of being taken, and a set held whole
is applied at the latest in the frame of the fourth header accepted after its
last word arrived.

The block therefore counts the headers accepted from 1,024 cycles after the
core reset's release on (the start-up wait; headers before it are taken into
the header register but not counted). By the fourth counted header the far
end has applied every set that it received before the reset, so that header's
version field R is at or past all of them. The block issues the all-zero
start-up set as version R + 1 in that header's cycle and sends it.
Adaptation starts when a header reports the start-up version. No header
issues a version in STARTING, the header that reports the start-up version
included, even when it changes the profile, so the start-up set stays the
newest version and is re-sent until the far end reports it. A profile change
in STARTING only updates the header register, which is safe because every
set is zero until adaptation starts. The first set for a profile taken in
STARTING is issued in ADAPTING, by the next profile change or history entry.
Adaptation therefore starts after the start-up wait and at least five
headers, a number of decisions after the reset that grows with the frame
length and the unit count, and the operating rule counts its acquisition
from the start of adaptation (Operating rule for dense profiles).

.. list-table::
   :header-rows: 1

   * - State
     - Updates and history
     - Leaves on
   * - WAIT
     - held
     - fourth header accepted from 1,024 cycles after reset: issue start-up
       set
   * - STARTING
     - held
     - header reporting the start-up version
   * - ADAPTING
     - applied when enabled in CONTROL
     - core reset

Protocol model checking
~~~~~~~~~~~~~~~~~~~~~~~

The tap handoff is checked with two Murphi models, run by ``make model``
with Rumur on four threads. A run fails on any error, on a cover that is
never reached and on a verifier that runs longer than five minutes.

The message model (``model/handoff_messages.m``) exchanges single words
between the block and the far end through a one-word channel. The far end
keeps a sequence of words only when ``tap_last`` comes with its ninth word.
It applies its newest whole message, in order, at a header of its choice and
reports it in that header. A message that it holds during the start-up wait
is applied by the fourth header after its last word arrived, as the
interface requires (Tap messages). Outside the wait the model sets no such
limit, which admits more far ends than the interface does. The model starts
at the release of a core reset with the far end in any state, including a
half-received message and a whole one not yet applied, and allows one more
core reset later, which may leave a word in the channel. The start-up wait
ends only once no word taken before the reset is left in the channel, which
stands for the interface's bound on the time a word takes to reach the far
end. The block then counts four headers and issues the start-up set. The
model covers sends, re-sends, cuts with both kinds of closing word, profile
changes, the seven-version window with the WINDOW_FULL re-send, the start-up
sequence and the issue rule for history entries.

The pipeline model (``model/handoff_pipeline.m``) steps the handoff
controller one ``clk`` cycle at a time from the ADAPTING state. It contains
the issue pipeline, the send buffer and holding register, ``tap_ready``
stalls, the header register, the frame rank, the port B load of the pending
set and the swap at the delayed frame flag.

.. list-table::
   :header-rows: 1

   * - Model
     - Checks
   * - Messages
     - the far end keeps no corrupt message, applies only sets the block
       stored under that version and receives versions in issue order, a new
       version never overwrites the applied one, headers report only versions
       in the window, the start-up set is confirmed only by the far end
       applying it, the replica's set equals the far end's while adapting,
       the far end can always reach the newest version and the block can
       always reach ADAPTING
   * - Pipeline
     - an offered word is never withdrawn, the first tap word follows the
       issuing header by h + 4 at the latest (by h + 6 after a cut) with
       ``tap_ready`` high, a bound that h + 3, for a version issued in the
       cycle after another, also meets, the send buffer is refilled for the
       issuing header's profile, port A never writes the address that port B
       reads, the swapped-in set equals the far end's set for the frame

The models are bounded. The message model allows two profiles, seven profile
changes and two history entries, of which at most two profile changes and one
history entry come after the later core reset. The pipeline model allows two
headers, two frame starts, two stall cycles and one history entry, and it has
no core reset, no invalid profile code and no UNKNOWN_VERSION case. The
averages are represented by one tag per issued version and the profile it is
quantized for, so the rounding itself is not checked.

Rules found by the models
~~~~~~~~~~~~~~~~~~~~~~~~~

The following rules are required by the models in addition to the sections
above.

- A header issues no version in STARTING. A cut message could otherwise
  complete a message that a core reset left half received at the far end,
  which would then keep a corrupt set. Every set is zero in STARTING, so no
  set is lost.
- When a version is issued with the number of the active set, that set is
  marked stale, and the next frame start loads the pending set even though
  the numbers are equal. The same applies to a pending set between its load
  and the swap.
- Port B reads tap j of the pending set in cycle s + 1 + j, where s is the
  cycle in which the frame's first sample is accepted. A header accepted at
  or after s can move the applied version past the frame's version, so the
  window alone does not keep port A off the version that is being loaded.
- A message of N is taken as being sent from the issuing header on. A
  re-send request in that time starts no message, and no message starts
  before the send buffer holds N.
- The cut takes effect when N is registered. The holding register takes b_8
  at a refill only while the buffer still holds the message in flight, so a
  second issue during a pending cut leaves it unchanged.
- The window is counted from the version field of the accepting header.

Operating rule for dense profiles
---------------------------------

The far end applies the average of the tap history, so the set that it
applies lags the block's estimate b' until the history has settled. The
same set error gives a residual precoder error that grows with the number
of levels, and above 64-QAM it can reach the decision boundary. The block
cannot refuse a profile, because the modem's profile controller chooses it.
The controller must keep the following rule, which uses only what the block
gives: the decision port, the tap messages that the modem forwards, and the
registers CONTROL, STATUS, HISTORY_COUNT and FB_TAP1 to FB_TAP8.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - P_dense, the densest profile open without the rule
     - 6 (64-QAM)
   * - decision error
     - root mean square, over the last 64 decisions and both components, of
       the soft value's distance from the decided point, in Q8.8 units
       (256 reaches the decision boundary)
   * - limit of the decision error
     - 20 in profiles 2 and 3, 16 in profiles 4 to 6, 40 in profiles 7 to 10
   * - set distance
     - root of the sum of squares, over the eight complex taps, of the taps
       of the last set sent less FB_TAP1 to FB_TAP8, in LSBs of Q3.13
   * - D_max
     - 40 LSB
   * - window
     - 2,048 decisions under the limit, counted from the later of the last
       core reset and the last step-down, and restarted whenever the
       decision error reaches its limit
   * - steps in 64-QAM before a step up
     - MU_FFE = MU_FB = 6 (CONTROL 0x0000_0663)
   * - tracking steps above P_dense
     - MU_FFE = MU_FB = 11 (CONTROL 0x0000_0BB3)

The controller keeps these steps:

1. After power-up or a core reset, the link acquires in 4-QAM with CONTROL
   at 0x0000_0223 until a STATUS read shows the state ADAPTING and for 400
   decisions after that read, continues in 16-QAM for 1,200 decisions at the
   reset value 0x0000_0443, and then moves to 64-QAM with CONTROL at
   0x0000_0663. The 400 decisions are counted from that read and not from
   the reset: adaptation starts only when a header reports the start-up set
   (Start-up after a core reset), which comes later after the reset the
   longer the frames are, and frames have no upper bound. At three units the
   bench's acquisitions started adapting 235 to 340 decisions after the
   reset with frames of 16 to 40 symbols, and 990 to 1,953 with frames of
   160 to 400 symbols (run record Acquisition after start-up).
2. Before the first profile above P_dense, the controller writes the
   tracking steps into CONTROL and reads them back.
3. It steps up above P_dense only when the window holds 2,048 decisions and
   the set distance is at most D_max. HISTORY_COUNT does not show a settled
   set, because it saturates at 256 and stays there after a step-down.
4. It steps down to P_dense as soon as the decision error reaches the
   limit of a profile above P_dense. The next step up needs the rule again.
5. A core reset shows as the STATUS state leaving ADAPTING, CONTROL back at
   0x0000_0443 and HISTORY_COUNT at 0. The controller then starts again at
   step 1, since with the reset FFE a fall-back to 64-QAM cannot acquire.

The block has no lock detector of its own. A controller that steps up
earlier is outside the rule. The testbench's history run of release 1.0
switched to 1024-QAM about 1,400 decisions after the core reset, and
decisions failed at 8 of 30 seeds, one of which lost lock (run record
History run margin in 1024-QAM). The values above were chosen from
measurement on seeds 1 to 300 and confirmed on seeds that were not used to
choose them (run records Operating rule for dense profiles and Dense
profile confirmation).

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Each
is asserted asynchronously and released through a two-stage synchronizer in
its own domain. ``test_mode`` bypasses both synchronizers. While a domain is
in reset, including the two cycles of the release, no port of that domain
accepts or offers a transfer: ``smp_ready``, ``hdr_ready``, ``dec_valid`` and
``tap_valid`` are low, and ``reg_ack`` is low. The core's ports come out of
reset at the third rising edge of ``clk`` after ``rst_n`` rises: ``hdr_ready``
is high from that edge on, and the other ports follow their handshakes.

Each reset must be held low for at least 160 ns, which is eight ``reg_clk``
cycles and 22 ``clk`` cycles. That covers one round trip of the register
handshake (about 105 ns) and the release synchronizers of both domains.

A core reset alone clears every ``clk`` register except data registers that
are always written before they are read: the lane products, the accumulator
outputs and the register-port read-data hold register. The SRAM contents are kept but
are never read before they are written again. The register domain keeps its
state. An access whose completion had not reached ``reg_clk`` is served once
after the core reset ends, on the reset state. An access whose ``reg_ack``
was already set is not served again.

A register reset alone clears the register domain, except the held write
flag, address and data, which have no reset so that the ``clk`` side never
serves a mix of old and cleared bits. The ``clk`` side then
sees the request fall and ends its part of the access. A write that the core
had served before the reset stays written. Configuration and status
registers are in the ``clk`` domain and keep their values.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 7.272 ns, ``reg_clk`` 20 ns, asynchronous
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``reg_clk`` 40 ns, each chain on one clock

Clock gates are ``sg13g2_slgcp_1`` cells in ``rxeq_clock_gate``, with the
scan enable on the test input. Wide banks that are written rarely are gated:
the history sums and averages, the capture, the handoff send buffer, the
configuration and read-data registers, the replica's sets and operands, and
the estimator's taps and snapshots.

The clock trees have clusters of at most eight sinks, the kit's fanout limit.
A register that the tree builder leaves on an upper level of a tree, beside
the buffers of the level below, gets a buffer of its own, so that its clock
pin sees one short wire and stays within the clock slew limit of 150 ps at
the typical corner.

The only crossings are in the register port. The request, write flag,
address and write data are registered in ``reg_clk`` at the pins and held by
the master while ``reg_req`` is high. The registered request is synchronized
into ``clk``, and the held address and data cross into ``clk`` qualified by
it, under a bounded delay. The completion flag crosses back through a
synchronizer into ``reg_clk``. The read data is held in a ``clk`` register
that is stable while ``reg_ack`` is being set, and is captured in ``reg_clk``
in that cycle.

Pipeline budget
---------------

Cycle t is the cycle in which a symbol's second sample is accepted. The
schedule below is for four units; the other settings keep the same latency
after t.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t-3 to t
     - passes over the 16 oldest taps
   * - t+1 to t+2
     - last pass with the newest sample, two product stages
   * - t+3
     - adder tree and carry-save accumulator give acc(k)
   * - t+4
     - carry-propagate add, fold, decision, extended decision
   * - t+5
     - replica x(k)
   * - t+6
     - error e(k) and its signs
   * - t+7
     - error signs registered, first FFE group read from the line
   * - t+8 to t+10
     - updates, seven FFE taps and three feedback taps a cycle

The LMS update is complete in the working sets at the end of t+10, in the
FFE taps and in the feedback estimate alike, inside the limit of 12 cycles
from the symbol's last sample. The FFE update cannot move later: at four cycles a symbol, the
first pass of symbol k + 3 reads the snapshot of symbol k in the cycle after
its first group has been written.

The replica's recursion closes once per symbol. At five units a symbol lasts
four cycles, and the loop holds a two-stage multiply by b_1, one add and the
fold. The terms of b_2 to b_8 are summed ahead of the loop, in full
precision.

A profile-changing header accepted at cycle h gives the first tap word of the
new set at h + 4, or at h + 3 when the version was issued in the cycle after
another, and at h + 6 after a cut (section on the tap handoff). The limit is
8 cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Use
   * - Tap history
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 8
     - one per feedback tap, one read and one write per entry
   * - Version store
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1
     - port A writes versions, port B reads them
   * - Capture
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - one write per symbol while armed, reads through the registers

The read data of every macro goes straight into a flip-flop, because the
slow-corner clock-to-output of 5.1 to 5.4 ns leaves about 0.9 ns for the
wire. ``A_DLY`` and ``B_DLY`` are tied high as the datasheet requires, and
the BIST inputs are tied inactive. The two-port macro has no collision logic.
Port A never writes the address that port B reads in the same cycle, because
port B reads tap j of a frame's version in cycle s + 1 + j (s is the cycle in
which the frame's first sample is accepted), ahead of any port A write of tap
j of a version issued at s or later. The window alone does not guarantee it,
because a header accepted at or after s can move the applied version past the
frame's version.

Floorplan
---------

The block is a rectangle 1.6 times as wide as it is high. The
data path runs from west to east between two macro strips: the version store
and the capture SRAM along the north edge, and the eight history SRAMs along
the south edge in two rows that face each other across the history channel.
Signals route on Metal2 to Metal5, with Metal1 used for pin access only. The
grid uses Metal1, Metal5 and TopMetal1, and TopMetal2 is left to the chip.

Outline
~~~~~~~

The 1.6:1 ratio applies to the die, which is the block's outline. The core
area A is the area of the standard cells, the spare groups and the macros,
divided by the starting utilization of 56%. The standard cells are counted on
the scan netlist after the synthesis buffers are removed, so every flip-flop
counts at the area of its scan twin. Spare groups are counted at one group
for each 120 um square of the core outside the macros. The die adds an inset
of x_i = 24.96 um on the west and east sides and y_i = 26.46 um on the south
and north sides, which holds the supply ring and keeps the core origin on the
routing tracks (0.48 um in x, 0.42 um in y). A die of 1.6:1 around a core of
height h therefore has a core width of 1.6 (h + 2 y_i) - 2 x_i, and h solves

.. math::

   (1.6 (h + 2 y_i) - 2 x_i) \, h = A

The height is rounded to whole rows of 3.78 um and the width to whole sites
of 0.48 um, which leaves the die's ratio within one site (0.0003) of 1.6. The
core itself is then slightly wider than 1.6:1.

The floorplan stage recomputes the outline from every synthesis. The RTL is
frozen at the netlist of commit 9c263e2 (RTL unchanged since commit 973fb65),
which gives the outline below (run place-5). The outline is fixed with the
RTL, and the specification's die area of 3.860 to 3.945 mm2 holds it.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Standard cells, scan netlist with tie cells
     - 94,273
     - 1,444,103
   * - Spare groups of 270.3 um2
     - 219
     - 59,206
   * - Macros
     - 10
     - 585,355
   * - Core, sum over 0.56
     -
     - 3,729,757
   * - Core, 2,460.00 x 1,515.78 um (401 rows of 5,125 sites)
     -
     - 3,728,819
   * - Die, 2,509.92 x 1,568.70 um (1.6000:1)
     -
     - 3,937,312

Runs up to final-4 had a 1.6:1 core in a die of 2,492.64 x 1,580.04 um,
whose ratio of 1.578 missed the outline.

Planned size
~~~~~~~~~~~~

The first estimate of the block was about 32,000 placed cells, which would
have given a core of about 1,850 x 1,140 um. The planned size was corrected
at RTL freeze to the frozen RTL's logic cells at synthesis: 92,000 cells at
the least ``MAC_UNITS`` setting, where the specification's size limit allows
half as much again. The cells per unit are given in the run records (cell
count).

Macros
~~~~~~

Each SRAM of the kit has every signal pin on the bottom edge of its own
outline (Metal2, within 0.26 um of the edge) and its supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) as upright Metal4 stripes. The orientation therefore
decides which way the pins face: R0 turns them south and MX turns them north.
Every macro is placed so that its pins face the logic that reads it.

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Orientation
     - Position
     - Pins face
   * - Version store
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - R0
     - west end of the north edge
     - south, into the core
   * - Capture
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - R0
     - east end of the north edge
     - south, into the core
   * - History, taps 0 to 3
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - MX
     - outer row on the south edge, two columns at each end
     - north, into the channel
   * - History, taps 4 to 7
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - R0
     - inner row, above the outer row's columns
     - south, into the channel

The version store lies on the west edge and the capture SRAM within one site
of the east edge, and both lie within one row of the north edge. The history
SRAMs of each pair abut, and the pairs are flush with the west and east edges.
The inner row stands on the first row boundary at least 100 um above the
outer row, so the history channel is 100.46 um high and holds 26 whole rows.
The gaps follow from the core width:

.. list-table::
   :header-rows: 1

   * - Space
     - Size
     - Derivation
   * - History channel
     - 100.46 um
     - 26 rows of 3.78 um above the outer row's 118.78 um
   * - South gap
     - 776.16 um
     - core width less four widths of 416.64 um
   * - North gap
     - 955.41 um
     - core width less 702.83 um and 784.48 um

At the planned cell count the south gap would be about 180 um.

Each macro has a halo of 20 um on the three sides without pins, held by hard
placement blockages. The pin side has a halo of one row (3.78 um), so that the
flops that take the read data stand one row from the pins. The rows, and with
them the Metal1 rails, stop at that halo and 20 um beyond the pin edge's
corners: a row that abuts the pin edge puts its rail against the macro's own
Metal1 and its cells' wells within the kit's well and implant spacing of the
macro's devices. Soft blockages cover the last 30 um of the
history channel and the first 20 um of the south gap at both mouths of the
channel, so that global placement leaves room for the wires that turn from
the channel into the gap. Legalization and timing repair may still use them.
Metal1 to Metal4 are blocked over the SRAMs by their own views.

Pins
~~~~

Each interface is one group of pins in port order. Pins stay 10 um clear of
the macros, so that no pin wire has to cross a macro strip.

.. list-table::
   :header-rows: 1

   * - Side
     - Interfaces
     - Pins
     - Span
     - Layer
   * - West
     - samples
     - 27
     - between the history rows and the north macros
     - Metal3
   * - East
     - decisions
     - 45
     - between the history rows and the north macros
     - Metal3
   * - North
     - frame header, tap messages
     - 44
     - north gap
     - Metal2
   * - South
     - register port, clocks, resets, test
     - 99
     - south gap
     - Metal2

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - Metal1
     - rails on every row boundary
     - 0.44 um
     - 3.78 um, VDD and VSS alternating
   * - TopMetal1
     - upright straps over the whole core, the block's supply pins
     - 2.2 um
     - 75.6 um for each net, VDD and VSS 37.8 um apart
   * - Metal5
     - straps across every SRAM over its Metal4 supply pins
     - 2.0 um
     - 15 um for each pair of nets
   * - Metal5, TopMetal1
     - ring, Metal5 on the south and north sides, TopMetal1 on the west and east sides
     - 5.0 um, 2.0 um apart
     - 4.5 um outside the core

The rails join the TopMetal1 straps through stacked vias. The core has no
Metal5 straps, because a Metal5 strap of one net would block the stacked vias
of the other net's rails below it. ``VDDARRAY!`` is joined to VDD. The block's
supply pins are the TopMetal1 straps, which the chip joins from TopMetal2.

Scan
~~~~

Every flip-flop is replaced by its scan twin before the grid is built. The
chains are stitched after global placement. The ``clk`` flops, spare flops
included, are split into eight columns of equal count, one for each of chains
0 to 7, and chain 8 takes the ``reg_clk`` flops. Each chain is ordered by
nearest neighbour, starting from the flop nearest its ``scan_out`` pin, so that
the long wire to the south gap belongs to ``scan_in`` and never loads a
functional net. No chain ends on a synchronizer stage, which is a flop whose
data comes from a flop of the other clock or whose reset comes straight from a
reset port.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 6
     - ``clk``
     - 1,415 each
   * - 7
     - ``clk``
     - 1,410
   * - 8
     - ``reg_clk``
     - 60

Spares
~~~~~~

A spare group holds three scan flops on ``clk`` ahead of any clock gate and
in a chain, one each of NAND2, NOR2, inverter, AO21 (``sg13g2_a21o_1``), MUX2
and XOR2, and its own tie-low and tie-high cells. The gate inputs and the
flop data inputs are tied low and the flop resets high. The gates and tie
cells are marked dont_touch and the flops are not, because the clock tree
builder stops on a dont_touch flop. Groups are placed after global placement
at the centres of equal cells of each region, at most 120 um apart, so that
no site is more than about 85 um from a group before legalization.

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Pitch (um)
   * - Central region, between the macro strips
     - 189
     - 116.2 x 116.5
   * - History channel, west
     - 7
     - 119.0 x 100.5
   * - History channel, east
     - 7
     - 119.0 x 100.5
   * - South gap
     - 21
     - 104.8 x 119.3
   * - North gap
     - 16
     - 114.1 x 60.5

The 240 groups are 64,883 um2, which is 4.0% of the cell area after
placement and timing repair. After legalization no site is more than 91.6 um
from the centre of a group.

Constraints
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 7.272 ns
     - 40 ns
     - 0.219 ns, 1.2 ns in ``shift``
     - 0.05 ns
   * - ``reg_clk``
     - 20 ns
     - 40 ns
     - 0.6 ns, 1.2 ns in ``shift``
     - 0.05 ns

Port delays count from the mean clock arrival at the registers, which is the
clock edge until the clock tree is built. Every input is driven by
``sg13g2_buf_4`` and every output drives 20 fF. Timing uses a 5% derate,
early and late. On extracted wires the slow corner takes the capacitance
times 1.12 (max RC) and the fast corner times 0.88 (min RC), in the flow's
repair as in sign-off.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget in ``func``
   * - Samples
     - ``clk``
     - 2.6 ns
   * - Decisions
     - ``clk``
     - 2.9 ns
   * - Frame header
     - ``clk``
     - 3.3 ns
   * - Tap messages
     - ``clk``
     - 4.0 ns
   * - Register port
     - ``reg_clk``
     - 10 ns

In ``shift`` every port has a quarter of the 40 ns period, and the scan ports
of chains 0 to 7 are timed on ``clk`` and those of chain 8 on ``reg_clk``. In
``func`` the scan ports carry no data and are bounded at one ``clk`` period.

The crossings between the clocks are bounded by ``set_max_delay`` without
clock latency and have no hold check. Each bound is shorter than the least
latency of the synchronizer that qualifies the crossing data.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Bound
   * - Held write flag, address and data into ``clk``
     - 10.908 ns
   * - Request and acknowledge into ``u_request_sync``
     - 7.272 ns
   * - Completion into ``u_completion_sync``
     - 7.272 ns
   * - Read data hold register into ``reg_clk``
     - 7.272 ns
   * - ``rst_n`` and ``reg_rst_n``
     - 7.272 ns

In the flow ``test_mode`` and ``scan_en`` are left free, so that the shift
paths are timed and get hold repair with the functional ones. There they are
bounded at 30 ns, the three quarters of a shift period that the tester leaves
them. Sign-off holds them by case analysis, low in ``func`` and high in
``shift``.

Capture
-------

The capture SRAM is a ring of 64-bit words, one per decided symbol: y(k) I
in [63:48], y(k) Q in [47:32], x(k) I in [31:16] and x(k) Q in [15:0]. After
reset it is armed. When the delayed frame-start flag changes the range or the
active set, the capture writes 128 symbols, the first being the one with
the delayed flag, and then freezes until a write to CAPTURE_CONTROL re-arms
it. A change during the 128 symbols does not restart the count.

Metal-only respin
-----------------

The respin adds two functions to the base without adding, moving or
resizing any cell. Both are built from the spare groups and from nets that
the base already holds, and only the metal and via masks change. The RTL of
the respin is the base RTL with the patches in ``eco/``, which are applied
to a copy of ``rtl/`` and ``tb/`` in ``build/respin/src``.

Range select
~~~~~~~~~~~~

In the base, the range register loads the frame's profile at every delayed
frame-start flag. In the respin it loads only when the frame's header
confirms the last set sent, and otherwise keeps the range it holds. The
range moves at the first header that reports N and changes no profile.
After a profile change refused with seven versions unconfirmed, N was
quantized for an earlier profile, and the range moves with it.

The last set sent is the newest issued version N, as it stands when the
header is accepted. A set counts as sent from its issue, not from the
acceptance of its ninth word. The far end can report a version only after
it holds that message whole, so counting from the last word would change
nothing for a correct far end. It would, however, let the header that
changes the profile match the previous set, which is the case the respin
must hold.

A header in ADAPTING holds the range when either of the following is true:

- its profile code is valid and differs from the header register's profile,
  or
- its version field differs from N before any version that the header
  itself issues.

A profile-changing header issues the set for the new profile, so it cannot
report that set and always holds. A version that the header issues for a
history entry is not counted, because the range would otherwise stay held
for as long as history entries arrive faster than frames.

The result is a hold bit in the header register, written by every accepted
header. When a frame's first sample is accepted, the frame rank copies the
hold bit with the profile and the version. The delayed frame-start flag then
loads the range register only if the frame's hold bit is clear. Headers
accepted after the frame's first sample, and versions issued after its
header, do not change the decision for that frame. A frame without a header
of its own keeps the hold bit of the last header. The header lead is the
same as in the base, one cycle at least, and a header accepted in the cycle
of a frame's first sample applies to the next frame with its hold bit.

A held range does not trigger the capture. A range load that changes the
profile, or a set swap, does, as in the base. The replica's pending set is
loaded and swapped exactly as in the base, so a held range does not hold the
set.

.. list-table::
   :header-rows: 1

   * - Header in ADAPTING
     - Frame rank
     - At the delayed flag
   * - reports N, same profile
     - hold clear
     - range loads the frame's profile
   * - reports N, new profile
     - hold set
     - range kept, a new version is issued for the new profile
   * - reports an older version
     - hold set
     - range kept
   * - reports N, and issues N + 1 for a history entry
     - hold clear
     - range loads the frame's profile
   * - invalid profile code
     - hold set unless the version field is N
     - range kept or loaded with the header register's profile

Start-up after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both hold bits are cleared by the core reset. In WAIT and STARTING no
header sets the hold bit, so the range follows the modulation field alone,
as in the base. The far end is then still on a set of its own, quantized
for the profile that it reports, and no set of this block is applied yet.
The header that confirms the start-up set is accepted in STARTING and
therefore does not hold either. From the first header accepted in ADAPTING
the rule above applies.

Re-send alarm
~~~~~~~~~~~~~

RESEND_ALARM is bit 3 of FLAGS. It is set when a message re-sending N
starts while N - 1 is unconfirmed, that is, while the version field of the
header that requested the re-send, A, gives (N - A) modulo 8 of 2 or more.
The re-send that a profile change causes with seven versions unconfirmed
counts too. A re-send request that starts no message, because a message of
N is already being sent, does not set the alarm. For a requesting header
accepted in cycle h, the bit reads as set from h + 2.

The bit is cleared by a FLAGS write with bit 3 set and keeps its value on a
write with bit 3 clear. A set in the cycle in which a write clears the bit
wins, as for the other flags. The alarm is in the ``clk`` domain. A core
reset clears it. A register reset alone keeps it, and a clearing write that
the register reset interrupts clears it only if the core served the write
before the reset reached the handshake.

Spare cells
~~~~~~~~~~~

Each change must take fewer than 30 spare cells. The estimate below maps
each change onto the cell types of a spare group and counts the inverters
that the longest new nets need as repeaters.

.. list-table::
   :header-rows: 1

   * - Change
     - Logic
     - Cells
   * - Range select
     - version compare (3 XOR2), difference or profile change (2 NOR2,
       1 NAND2), gated by ADAPTING (1 AO21 with its third input tied low),
       header and frame-rank hold bits (2 scan flops, 2 MUX2 as enables),
       load enable with the frame's hold bit (1 inverter, 1 AO21)
     - 13, and up to 2 more where the ADAPTING state needs its own decode
       and 2 repeater inverters on the 700 um net from the frame rank to the
       range register, 17 at most
   * - Re-send alarm
     - set term ORed into the data input of the existing alarm flip-flop
       (1 AO21: ``resend_strobe`` and ``unconfirmed_predecessor`` into the
       AND inputs, the existing next-state net into the OR input)
     - 1, and up to 4 repeater inverters on the 1.2 mm net from the handoff
       controller to the register bank, 5 at most

The base already holds the alarm flip-flop with its reset, its clear by
``held_data[3]`` and the write decode, and its read path into bit 3 of the
read data. Only its set input is new.
