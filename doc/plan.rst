NAICS detector specification
============================

The NAICS detector decides, for every PRB of every carrier, whether the
neighbour cell named by network assistance interferes, and if so with which
rank, precoder and modulation. It serves all carriers of an LTE or NR handset
modem and passes its decisions, with the interferer channel, to the
reduced-ML detector downstream. It is one flat ASAP7 block, ``naics``, with 32
SRAMs. The A0 database is signed off at 1.35 GHz. The B0 database is made from
the routed A0 database by timing ECO rounds and signed off at 1.41 GHz, from
the same frozen netlist.

The bit fields of every port are in the interface specification. This
document gives the function, the arithmetic, the pipeline, the floorplan and
the clocking.

Hypotheses
----------

Each decision picks one of 25 hypotheses about the interferer. The interferer
has two ports. A rank-one interferer uses one of four precoders
:math:`w_p = [1, \phi_p]^T / \sqrt{2}` with :math:`\phi = 1, -1, j, -j`. A
rank-two interferer uses one of two precoders, :math:`W_0 = I / \sqrt{2}` and
:math:`W_1 = [[1, 1], [j, -j]] / 2`. Each uses QPSK, 16QAM, 64QAM or 256QAM,
the same on both layers.

.. list-table:: Hypothesis index
   :header-rows: 1

   * - Index
     - Hypothesis
     - Penalty weight :math:`n_h`
   * - 0
     - interferer absent
     - 0
   * - 1 + 4p + q
     - rank one, precoder p (0 to 3), modulation q (0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM)
     - q + 1
   * - 17 + 4w + q
     - rank two, precoder w (0 or 1), modulation q
     - 2(q + 1)

The metric of a hypothesis is its max-log distance relative to the common term
:math:`|y'|^2`, plus a constellation-size penalty :math:`n_h P`, where
:math:`P` is the carrier's configured noise term. The penalty is the max-log
form of the prior :math:`1/M^r` of the candidate symbol vectors scaled by the
noise variance, :math:`\sigma^2 r \ln M = n_h \sigma^2 \ln 4`. Without it a
dense constellation always fits noise better than a sparse one, and 256QAM
would win over QPSK and over "absent" at ordinary noise levels. The host sets
:math:`P = 16 \sigma^2 \ln 4 / 1024`, with :math:`\sigma^2` the noise variance
of one complex sample of :math:`y'` in squared input LSBs, so P has four
fractional bits. "Absent" has metric 0.

The arithmetic is sized for a noise variance of at least about 1,000 squared
LSBs per complex sample (about -39 dBFS). Below that the rounding of the
metrics becomes comparable with the QPSK penalty.

Arithmetic
----------

All arithmetic is on integers, and the results below are exact. ``>>>`` is an
arithmetic right shift (rounds towards minus infinity). ``sat_N(x)`` clamps
``x`` to the signed N-bit range and ``satu_N(x)`` to the unsigned one.
Complex values are pairs (I, Q). No intermediate result wraps.

Inputs
~~~~~~

An RE carries the received samples :math:`y_a` (antennas a = 0 to 3, 12-bit
signed I and Q) and the hard decisions of the two serving layers. Each
decision is a pair of 4-bit indexes, and the level is :math:`s = 2\,idx - 15`,
an odd value from -15 to 15. The serving channel :math:`H_s[a][l]` holds
12-bit signed I and Q in units of 1/16 input LSB per level unit. The
interferer channel :math:`H_i[a][q]` (port q) holds 12-bit signed I and Q in
input LSBs per unit-power symbol.

Serving cancellation
~~~~~~~~~~~~~~~~~~~~

For each antenna, with the products summed over both layers before the shift::

   pI   = sum_l (HsI[a][l] * sI[l] - HsQ[a][l] * sQ[l])
   pQ   = sum_l (HsI[a][l] * sQ[l] + HsQ[a][l] * sI[l])
   y'I[a] = yI[a] - (pI >>> 4)
   y'Q[a] = yQ[a] - (pQ >>> 4)

:math:`y'` is 15-bit signed and exact.

Matched filter
~~~~~~~~~~~~~~

For each interferer port q::

   zI[q] = sat_18((sum_a (HiI[a][q] * y'I[a] + HiQ[a][q] * y'Q[a])) >>> 10)
   zQ[q] = sat_18((sum_a (HiI[a][q] * y'Q[a] - HiQ[a][q] * y'I[a])) >>> 10)

The Gram terms :math:`g_{00}, g_{11}, g_{01}` of the interferer row
(:math:`G = H_i^H H_i / 1024`) are in the same units as z.

Precoded terms
~~~~~~~~~~~~~~

Rank one, precoder p, with the unnormalized precoder :math:`[1, \phi_p]`:

.. list-table::
   :header-rows: 1

   * - p
     - z'I
     - z'Q
     - g'
   * - 0
     - zI0 + zI1
     - zQ0 + zQ1
     - g00 + g11 + 2 Re g01
   * - 1
     - zI0 - zI1
     - zQ0 - zQ1
     - g00 + g11 - 2 Re g01
   * - 2
     - zI0 + zQ1
     - zQ0 - zI1
     - g00 + g11 - 2 Im g01
   * - 3
     - zI0 - zQ1
     - zQ0 + zI1
     - g00 + g11 + 2 Im g01

Rank two, precoder 0: :math:`a = g_{00}`, :math:`c = g_{11}`,
:math:`b = g_{01}`, :math:`z_1 = z[0]`, :math:`z_2 = z[1]`.

Rank two, precoder 1 (the :math:`1/\sqrt{2}` of the precoder is folded into
z and G, and 181/256 stands for :math:`1/\sqrt{2}`)::

   a   = (g00 + g11 - 2 Im g01) >>> 1
   c   = (g00 + g11 + 2 Im g01) >>> 1
   bI  = (g00 - g11) >>> 1
   bQ  = -Re g01
   z1I = ((zI0 + zQ1) * 181) >>> 8        z1Q = ((zQ0 - zI1) * 181) >>> 8
   z2I = ((zI0 - zQ1) * 181) >>> 8        z2Q = ((zQ0 + zI1) * 181) >>> 8

Levels
~~~~~~

A symbol level is an odd integer :math:`\alpha` and stands for
:math:`\alpha e_M` per axis, with :math:`e_M = d_M/\sqrt{2}` and
:math:`d_M` the half spacing of unit-power QAM. In fixed point with
F = 8 fractional bits, :math:`A = \alpha E_M`:

.. list-table:: Modulation constants
   :header-rows: 1

   * - q
     - Modulation
     - L (levels per axis)
     - E (e_M x 256, rounded)
     - K (2^16 / 2E, rounded)
   * - 0
     - QPSK
     - 2
     - 128
     - 256
   * - 1
     - 16QAM
     - 4
     - 57
     - 575
   * - 2
     - 64QAM
     - 8
     - 28
     - 1170
   * - 3
     - 256QAM
     - 16
     - 14
     - 2341

The slicer takes a value ``t`` in units of 1/256 and gives, per axis::

   k     = (t * K) >>> 16
   alpha = min(max(2 * k + 1, -(L - 1)), L - 1)
   A     = alpha * E

Reciprocal
~~~~~~~~~~

A gain v (an integer of up to 18 bits, taken as at least 1) has the
normalized reciprocal (inv, s)::

   v' = max(v, 1)
   s  = the shift that puts the leading one of v' << s at bit 17 (0 to 17)
   n  = (v' << s) >>> 2                   16 bits, 2^15 <= n < 2^16
   inv = min(2^31 / n rounded down, 65535)

so that :math:`1/v \approx inv \cdot 2^{s-33}`. The scaled quotient of a value
x by v is ``div(x, v) = sat_16((x * inv) >>> (25 - s))``, which is x/v in
units of 1/256.

Per-PRB terms
~~~~~~~~~~~~~

When a lane starts a PRB in a symbol it reads the PRB's channel rows and
computes, before the PRB's first RE is evaluated:

* for each rank-one precoder p, the reciprocal of g'_p;
* for each rank-two precoder, the reciprocal ``(inv_a, s_a)`` of a, and::

     betaI = sat_16((bI * inv_a) >>> (19 - s_a))
     betaQ = sat_16((bQ * inv_a) >>> (19 - s_a))
     e     = c - ((betaI * bI + betaQ * bQ) >>> 14)

  and the reciprocal ``(inv_e, s_e)`` of e (taken as at least 1).

beta is b/a with 14 fractional bits. The terms stay in force for all REs of
that PRB in that symbol.

Rank-one metric
~~~~~~~~~~~~~~~

For precoder p and modulation q, per RE::

   tI = div(z'I, g'),  tQ = div(z'Q, g')
   AI = slice_q(tI),   AQ = slice_q(tQ)
   mu = g' * (AI^2 + AQ^2) - 512 * (AI * z'I + AQ * z'Q)
   m  = (mu + 2^15) >>> 16

Rank-two metric
~~~~~~~~~~~~~~~

For precoder w and modulation q, per RE, by successive slicing (layer 2 first)::

   u2I = z2I - ((betaI * z1I + betaQ * z1Q) >>> 14)
   u2Q = z2Q - ((betaI * z1Q - betaQ * z1I) >>> 14)
   A2I = slice_q(div_e(u2I)),  A2Q = slice_q(div_e(u2Q))
   pI  = bI * A2I - bQ * A2Q
   pQ  = bI * A2Q + bQ * A2I
   u1I = z1I - (pI >>> 8),     u1Q = z1Q - (pQ >>> 8)
   A1I = slice_q(div_a(u1I)),  A1Q = slice_q(div_a(u1Q))
   mu  = a * (A1I^2 + A1Q^2) + c * (A2I^2 + A2Q^2)
         + 2 * (A1I * pI + A1Q * pQ)
         - 512 * (A1I * z1I + A1Q * z1Q + A2I * z2I + A2Q * z2Q)
   m   = (mu + 2^15) >>> 16

``div_a`` and ``div_e`` use ``(inv_a, s_a)`` and ``(inv_e, s_e)``.

RE sum and metric rows
~~~~~~~~~~~~~~~~~~~~~~

For each RE that is not a neighbour pilot, and for h = 1 to 24::

   r_h = (m_h + ((n_h * P) >>> 4) + 2) >>> 2

The shift of 2, with rounding, fits 12 REs over 14 symbols into 24 bits with
about four bits of headroom at nominal levels.
A lane adds the r_h of a PRB's non-pilot REs of one symbol without
saturation (the RE sum) and, at the PRB's last RE, updates the PRB's metric
row::

   row_h = sat_24(row_h + sum_h)     if the row's window number is the RE's
   row_h = sat_24(sum_h)             otherwise

and writes the RE's window number into the row. ``row_0`` (absent) is always
written as 0.

Group sums and the minimum
~~~~~~~~~~~~~~~~~~~~~~~~~~

The decision unit adds the rows of a group's PRBs into 28-bit sums (exact for
16 PRBs). The winner is the index of the smallest sum, and of equal sums the
lowest index wins, so "absent" wins a tie.

Channel estimation
~~~~~~~~~~~~~~~~~~

A neighbour pilot RE of port q carries the pilot symbol
:math:`((1 - 2c_0) + j(1 - 2c_1))/\sqrt{2}` with :math:`c_0 = c(2m)`,
:math:`c_1 = c(2m+1)` of the Gold sequence below. With ``sI = 1 - 2 c0`` and
``sQ = 1 - 2 c1``, for each antenna::

   hI = sat_12(((y'I * sI + y'Q * sQ) * 181) >>> 8)
   hQ = sat_12(((y'Q * sI - y'I * sQ) * 181) >>> 8)
   HiI[a][q] = (HiI[a][q] + hI) >>> 1
   HiQ[a][q] = (HiQ[a][q] + hQ) >>> 1

Then the Gram terms of the row are recomputed from the new channel::

   g00  = satu_16((sum_a HiI[a][0]^2 + HiQ[a][0]^2) >>> 10)
   g11  = satu_16((sum_a HiI[a][1]^2 + HiQ[a][1]^2) >>> 10)
   Re g01 = sat_16((sum_a HiI[a][0] * HiI[a][1] + HiQ[a][0] * HiQ[a][1]) >>> 10)
   Im g01 = sat_16((sum_a HiI[a][0] * HiQ[a][1] - HiQ[a][0] * HiI[a][1]) >>> 10)

Pilots of one PRB are applied in stream order. A row that was cleared after
reset starts at zero. The symbols of a window that come before its first
pilot symbol use the channel of earlier windows, and the rows are not cleared
when the neighbour changes, so after a change of NID those symbols are
evaluated on the old neighbour's channel.

Pilot sequence
~~~~~~~~~~~~~~

The sequence is the length-31 Gold sequence of 3GPP TS 36.211, section 7.2:
:math:`c(n) = (x_1(n + 1600) + x_2(n + 1600)) \bmod 2`, with
:math:`x_1(0) = 1`, :math:`x_1(1..30) = 0`,
:math:`x_1(n+31) = x_1(n+3) + x_1(n)`, :math:`x_2` initialised with
:math:`c_{init}` and :math:`x_2(n+31) = x_2(n+3) + x_2(n+2) + x_2(n+1) + x_2(n)`.

.. list-table:: Sequence initialization and index
   :header-rows: 1

   * - Pilot type
     - c_init (mod 2^31)
     - Slot and symbol
     - Pilots per port per PRB (P)
   * - 0, LTE CRS
     - 2^10 (7 (ns + 1) + l + 1)(2 NID + 1) + 2 NID + 1
     - ns = 2 sf + (w >= 7), l = w mod 7
     - 2
   * - 1, NR DMRS type 1
     - 2^17 (14 ns + w + 1)(2 NID + 1) + 2 NID
     - ns = sf
     - 6

Here sf is the carrier's current slot number, w the symbol's index in its
window (0 for the window's first symbol, counted in 4 bits) and NID the
configured identity. The pilot RE with index k in PRB ``prb`` has sequence
index ``m = P * ((prb - base) mod 1024) + (k * P) / 12``, where base is the
carrier's base PRB and the division rounds down.

Data flow
---------

Ingress
~~~~~~~

The ingress registers every beat of the RE stream. A configuration beat writes
the pending configuration of its carrier. A data beat belongs to the symbol
that the previous ``re_tlast`` ended. At the first beat of a symbol whose
first-symbol flag is set, the carrier starts a window: its pending
configuration becomes active, its slot number is set from the configuration
(the first window after a configuration beat) or advanced by one modulo the
slots per frame, and it takes the next value of the window counter. The window
counter is 40 bits, shared by all carriers, advances at every first-symbol
start of any carrier, and gives 1 to the first window after reset. A symbol's
carrier and its first and last flags are those of its first data beat, while
the pilot flag and port are taken from each beat. A carrier's beats are
accepted and dropped until it has an active configuration with the enable bit
set.

Each RE is steered to lane ``prb mod LANES`` with the values that apply to it
(noise term, window number, pilot flag and port, the pilot symbol, and
whether the symbol is the window's last). The ingress keeps a credit count of
9 per lane FIFO and sends an RE only with a credit. A pilot's two sequence
bits are computed from its own symbol and index, with no generator state, in
two register stages beside the ingress. As the beat enters the ingress's
second stage, two tables of 192 entries give x1's state and the mask of x2's
first bit over c_init for the index's chunk of 64 bits. In the beat's first
cycle there, c_init is formed, the mask is stepped to the pair within the
chunk by two constant matrices (one for the pair's upper two bits, one for
its lower three), and x1's 64 bits of the chunk are extended from its state
by x1's own recursion to give its pair. In the second cycle the two bits are
the parities of the masks over c_init, added to x1's pair, and go with the
RE to its lane. A
pilot therefore leaves the second stage no earlier than its second cycle
there, one cycle later than other REs, and no pilot waits for a generator to
reach its symbol or index.

For each PRB of a window's last symbol, at its RE 0, and at the last beat of
that symbol, the ingress queues a close-order entry for the decision unit:
the PRB with its carrier and group (``((prb - base) mod 1024) / G``), or the
end of the symbol. RE 0 queues the PRB even when it is a pilot, and RE 11
updates the row. The first RE of a later group's PRB thus closes the open
group without waiting for that PRB's row. The decision unit works through
that queue in stream order, so the order in which lanes finish their PRBs
does not matter.

Lanes
~~~~~

A lane takes one RE per eight cycles on average, pilot REs included. Its FIFO
holds 9 REs. At RE 0 of a PRB it reads the PRB's serving row (192 bits) and
interferer row (256 bits), and holds them for the PRB's twelve REs, so that a
row written meanwhile takes effect from the next symbol. It then computes the
per-PRB terms. Each RE passes serving cancellation and the matched filter,
streamed by antenna. A pilot RE is held in a staging register from its take
and moves to the lane's pilot output, which the estimator reads, in the first
cycle from its first antenna's on in which that output is free or hands its
pilot off; the antennas already cancelled move with it, and the rest go
straight to the output as they are cancelled. The lane takes a pilot only when
the staging register is empty or empties in that cycle, and when fewer than
eight of its pilots are outstanding, so a pilot held at the output can stall
the lane. Other REs are evaluated for all 24 hypotheses and added into the RE
sum. A pilot skips the evaluation, except at RE 0 and RE 11, where it passes
through the evaluation and adds nothing, because RE 0 clears the RE sum and RE
11 updates the row. At RE 11 the lane reads the PRB's metric row, adds the RE
sum and writes it back.

A pilot is outstanding from its take until the estimator's write of its
update, also while it waits in staging or at the output. A lane holds the RE 0
of a PRB while a pilot of that PRB is outstanding, so every symbol uses the
channel that includes all earlier pilots. It reads the PRB's rows without
waiting for those pilots. Where one is still outstanding at the read, the lane
takes the interferer row and its Gram terms from the estimator's write of the
PRB's last pilot, which the estimator holds in the cycle after the write. In a
window's last symbol it reports the PRB's row as complete only once that PRB
has no pilot outstanding.

A PRB's set-up does not wait for the decision unit. The lane's done queue has
four entries. The set-up of a PRB of a window's last symbol takes one, waiting
while none is free, and the entry stays until the decision unit has read the
PRB's row. At every set-up the lane notes the entries that earlier set-ups of
the same PRB took, and the PRB carries that set through the lane, each entry
dropping in the cycle that the decision unit takes the row's report for its
read. The PRB's metric-row write and the hand-off of its pilots to the
estimator wait until the set is empty, so that no write of a new window
changes a row or a channel that is still to be decided. A pilot that waits in
this way does not count as outstanding for the row it waits for, which would
otherwise never be reported complete.

Decision
~~~~~~~~

The decision unit takes close-order entries one at a time. An entry of a
group other than the open one, or the end of the symbol, closes the open
group as soon as the unit takes it, without waiting for the entry's row. For
a PRB the unit then waits until the PRB's lane reports the row complete, and
reads the metric row and the interferer row. The row's sums are added into
the group sums, and the PRB number and interferer channel are kept for its
beat. A group also closes after its last PRB (``(prb - base) mod G =
G - 1``). On closing, the minimum is taken
and one beat per PRB present is sent in PRB order, with ``dec_tlast`` on the
last. The beat buffer holds 16 PRBs. The unit takes no further row while it
is full, and so back-pressure on ``dec_tready`` stalls the lanes and then the
RE stream, and no data is dropped. Beats leave through two output entries
that are presented in turn. An entry is written only while it is empty, and
``dec_tready`` reaches only the entries' valid flags and the read pointer.

Serving channels
~~~~~~~~~~~~~~~~

The serving writer on ``srv_clk`` assembles a packet of one header beat and
three channel beats, with ``srv_tlast`` on the fourth, into one 202-bit entry
of a four-entry asynchronous FIFO. Only a complete packet is pushed. A packet
that is too short or too long, or that ``rst_n`` cuts, is dropped up to its
``srv_tlast``. A packet that ``srv_rst_n`` cuts is handled as section Reset
gives. On ``clk`` the row is written to quarter ``prb mod 4`` at address
``prb / 4``.

Memories and arbitration
------------------------

PRB ``p`` lives in quarter ``p mod 4`` at address ``p / 4``.

.. list-table:: Macros of one quarter
   :header-rows: 1

   * - Macro
     - Kit cell
     - Count
     - Row
   * - serving channel A
     - fakeram_256x128
     - 1
     - bits 127 to 0 of the serving row
   * - serving channel B
     - fakeram_256x64
     - 1
     - bits 191 to 128 of the serving row
   * - interferer channel
     - fakeram7_256x256
     - 1
     - interferer channel and Gram terms
   * - metrics
     - fakeram_256x128
     - 5
     - macro j: sums 5j to 5j + 4, and byte j of the window number

Each group of macros (metrics, serving, interferer) has one single-port
arbiter with fixed priority, highest first: the lanes' metric writes, the
lanes' reads (lower lane index first), the decision unit's reads, the
estimator, and the serving writer. A lane's channel read takes the serving
and interferer macros in the same cycle. Read data is registered in the macro.
Lane ``k`` reaches quarter ``q`` only if ``k`` and ``q`` are equal modulo
gcd(``LANES``, 4). At 1, 3 or 5 lanes a lane reaches every quarter, and its
answer buses have one register stage after the quarter is selected, so lane
reads answer two cycles after the request (one cycle at 2 or 4 lanes).

After reset each quarter clears its own macros. Its sweep flag is set at the
edge that sees the reset. While the flag is set the quarter refuses every
request and writes zeros to all its macros, at address 0 during the reset and
then at addresses 0 to 255 in the 256 cycles after release. The zeros are
forced at each macro's write-data pins by a copy of the quarter's flag, one
register for each macro, set by the reset and cleared with the flag, so that
every copy equals the flag in every cycle and no register drives more than
256 gates. A register at the top takes the OR of the four flags and holds
the RE ingress and the serving writer. It falls one cycle after the quarters'
flags. No write can be granted in that cycle, because the lanes and the
estimator write only after REs that the ingress has not yet passed, and the
serving FIFO, emptied by the reset, has taken no packet since. This holds
when each reset lasts as long as the integration notes require (section
Clocks and resets).

Reset
-----

Each domain has an active-low reset, ``rst_n`` for ``clk`` and ``srv_rst_n``
for ``srv_clk``. Both assertion and release are synchronized into each domain
that they reset, through two flip-flops, so that every port signal changes
only at an edge of its own clock. Counting the first rising edge of a
domain's clock after the reset is asserted as edge 1, the domain's ready and
valid outputs fall at edge 3, and the logic that the reset clears is reset at
edge 4. A beat taken at edges 1 to 3 may be lost to the reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - The ingress, lanes, estimator, banks and decision unit are reset, and
       the context table is emptied. The serving FIFO is emptied on both
       sides. ``re_tready``, ``srv_tready`` and ``dec_tvalid`` are low. After
       release, all 32 macros are written with zeros in a 256-cycle sweep,
       with both ready outputs low. Configuration must then be sent again.
   * - ``srv_rst_n``
     - The serving writer and the FIFO are reset. After ``srv_rst_n`` the
       writer takes the next beat as a header, so the rest of a packet that
       the reset cut is dropped as too short, and a new packet is taken.
       ``srv_tready`` is low. The FIFO's read side on ``clk`` is emptied too,
       by ``srv_rst_n`` synchronized into ``clk``, and a serving row waiting
       for its grant is dropped. Nothing else on ``clk`` is affected.

Latency and throughput
----------------------

The latency of a group is measured from the acceptance of the last RE of the
group's last PRB, in the window's last symbol, to the group's k-th beat (k
from 0), which leaves within 36 + k cycles of ``clk``. For a group whose last
PRB position is absent from the symbol, the bound counts from the acceptance
of its last present PRB's RE 11, or from eight cycles before the acceptance
of the symbol's next beat where that is later. The bound holds without
contention: nothing is queued ahead of that RE in its lane, and
``dec_tready`` is high. It holds when the REs of a PRB arrive at one per
eight cycles or slower, that is, when each RE of the PRB is accepted at
least eight cycles after the one before it. At the full rate a PRB's twelve
REs queue at their one lane, which then takes one RE every eight cycles.
The ingress accepts a beat four cycles after the lane's take that frees the
beat's credit, and the last RE then has at most 11 REs ahead of it, of its
own PRB or of an earlier one: 9 in the lane FIFO, which its credits fill,
and 2 in the ingress. The lane takes it 96 cycles after that take, 92 after
its acceptance, and beat k follows the take by 32 + k cycles, so the latency
at the full rate is at most 124 + k cycles. The wait of a PRB's RE 0 for its
set-up (see below) is made up within those 96 cycles at one cycle for each
evaluated RE ahead, since the lane takes queued evaluated REs seven cycles
apart while it holds tokens.

.. list-table:: Pipeline from the last RE to the first beat, one lane
   :header-rows: 1

   * - Stage
     - Cycles
   * - ingress: port register, parse and steer, RE bus (one more for a
       pilot, which waits for its sequence bits)
     - 3
   * - lane: FIFO, serving cancellation and matched filter, 24 metrics,
       RE sum, metric-row add and write
     - 24
   * - lane: row reported complete
     - 1
   * - decision: row read through the quarter chain, group add, minimum,
       output register
     - 7
   * - total (36 for a pilot)
     - 35

A pilot of a PRB whose previous pilot has not yet been written takes the
interferer row from the estimator's row stage or write register instead of
the bank, so every update builds on the one before. The estimator writes a
pilot's update into the interferer row 14 cycles after the pilot RE is
accepted, when nothing is queued ahead of the pilot in its lane: 4 cycles in
the ingress and 10 from the lane's take of the pilot to the write. A read in
the next cycle returns the updated row. When the last RE of a group is a
pilot, the lane reports the row complete once both this write and the
metric row's write are done, 25 cycles after the take, since the metric row
is written later than the pilot's update. The decision unit reads the row 7
cycles after the report, so beat k leaves 36 + k cycles after the pilot, at
the bound.

A PRB's RE 0 waits in the lane for the PRB's set-up, which reads its rows or
takes them from the estimator's write of its last outstanding pilot. The REs
behind it are accepted meanwhile. The lane takes an RE only when it holds a
token, its last evaluated RE is at least seven cycles back and its previous RE
at least five. The lane gains a token every eight cycles and holds at most
seven, so it takes one RE per eight cycles on average and makes up one cycle
of the wait for each evaluated RE and three for each pilot that skips the
evaluation. The front end holds an evaluated RE's z for seven cycles. A pilot
moves to the lane's pilot output in the cycle after its take when the output
is free, and is offered to the estimator in the cycle after that; the
estimator takes it in four cycles, the last of which frees the output. The
offer of a pilot waits while a row of an earlier window of its PRB is still to
be read (see Lanes), and is made in the cycle after that entry drops.
Otherwise a pilot is handed off 5 cycles after its take, or 4 cycles after the
pilot before it, whichever is later, and written 5 cycles after its hand-off,
or later where the bank serves a request of higher priority first (see
Memories and arbitration). The lane takes pilots at least five cycles apart,
so a pilot handed off 5 cycles after its take leaves the output free for the
next, and the pilots of a symbol at any REs are each handed off 5 cycles after
their take. After a wait for a read, the pilots behind the one that waited
follow at the estimator's four cycles until they have caught up with their
takes.

With one PRB in each symbol the PRB follows itself, and its RE 0 is taken
after its RE 11 as the table gives. The set-up does not wait for the
decision unit's read of the previous window's row, so a window's first
symbol waits no longer than any other.

.. list-table:: Wait of RE 0 after the same PRB's RE 11
   :header-rows: 1

   * - Case
     - Cycles
   * - RE 0 queued in the lane (the PRB's set-up)
     - 13
   * - RE 0 queued, RE 11 a pilot (the set-up takes the row from the
       estimator's write)
     - 18
   * - REs at one per eight cycles (10 cycles after RE 0 reaches the lane,
       or 8 after the estimator's write of a pilot at RE 11, whichever is
       later)
     - 18 to 19

At one RE per eight cycles the lane has made up RE 0's wait by RE 11 at the
latest, and takes the PRB's last RE as it arrives. The tightest case is a
one-PRB group whose symbols each end on a pilot at RE 11
(``+test=pilot_end``), which meets the bound with no margin.

A symbol of one PRB takes the lane at most 77 cycles from its RE 0 to its
RE 11, and 57 where every RE is an NR DMRS pilot. A symbol of pilots that
opens a window took up to 66 in the bench's cases (``+test=pilot_symbol_full_rate``),
where its first pilot waits for the read of the previous window's row and
the staged pilot behind it holds the lane. With the waits above a
symbol takes at most 95 cycles, less than the 96 cycles of twelve tokens,
so a lane takes 125 REs per 1,000 cycles with one PRB in every symbol, in
windows of every length and with pilots at any RE. With N PRBs in a symbol,
N of 2 or more, each lane takes ``125 N / (LANES * ceil(N / LANES))`` REs per
1,000 cycles, which is 125 when N is a multiple of ``LANES``.

Cell budget
-----------

The plan gave 15,000 cells to each of four lanes and 88,000 to the block. The
first synthesis (run synth-lanes4 in the run records) gave 46,838 cells per
lane and 252,781 for the block. A lane holds about 8,200 flip-flops, each of
which costs two cells, because the kit's scan flip-flop has an inverted
output only and synthesis keeps register polarity so that the netlist can be
proved against the RTL. The decision unit, the bank answer logic and the
estimator were then reduced at unchanged function, the estimator by sizing
its pilot rate to the lane count. With one lane the block is 86,420 cells
(run synth-08aeabd), nearest to 88,000; two lanes would give about 135,000,
more than the 110,000 synthesized cells that one sign-off level holds on
this machine. ``LANES`` is therefore 1, which the specification accepts
where two lanes exceed what one sign-off level holds, and the block takes 125
REs per 1,000 cycles. The netlist of the first freeze, synthesized at high
effort, had 83,145 cells (the last column below); that of the second,
synthesized at 715 ps, had 83,488, and that of the present freeze has
85,093.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Plan, four lanes
     - synth-lanes4
     - synth-08aeabd, one lane
     - first freeze (649e3ec), one lane
   * - lanes
     - 60,000
     - 187,352
     - 48,069
     - 43,923
   * - RE ingress and context table
     - 4,000
     - 6,237
     - 6,100
     - 6,166
   * - serving ingress and FIFO
     - 3,000
     - 3,597
     - 3,589
     - 3,660
   * - estimator
     - 8,000
     - 16,269
     - 6,533
     - 6,537
   * - bank quarters and answer buses
     - 5,000
     - 15,772
     - 6,978
     - 8,015
   * - decision and output stage
     - 8,000
     - 23,533
     - 15,131
     - 14,822
   * - synchronizers and clock multiplexer
     -
     - 21
     - 20
     - 22
   * - total
     - 88,000
     - 252,781
     - 86,420
     - 83,145

Floorplan
---------

The outline is a rectangle of aspect 1.6:1, long side east-west, fixed at
RTL freeze: the die is 399.600 x 250.560 um (100,124 um2), the core 395.280 x
246.240 um with a margin of 2.16 um to the die edge. It was sized for a
starting utilization of 62% (the area of the standard cells, the taps and
the macros over the core area, taken from the synthesized netlist) on the
frozen netlist. A later netlist moves the utilization, which the floorplan
check reports against 62% +/- 1.5 points, and leaves the outline alone.

.. list-table:: Outline of the frozen netlist (run layout-81e7541, RTL of commit 649e3ec)
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells
     - 12,399 um2
   * - taps
     - 163 um2 (5,604 cells)
   * - macros
     - 47,689 um2
   * - core
     - 395.280 x 246.240 um, 97,334 um2
   * - die
     - 399.600 x 250.560 um, 100,124 um2 (aspect 1.595)
   * - starting utilization
     - 61.90%
   * - channels between facing pin edges
     - 5.022 um
   * - centre gap of the north band
     - 21.464 um

The macros stand in two bands, flush with the north and south core edges.
Quarter q takes the q-th slice from the west. The north band holds each
quarter's interferer macro and three metric macros, and the south band the
other two metric macros and both serving macros. The west half is mirrored,
so that the interferer macros flank a gap at the centre of the north band,
above the estimator and the serving writer, through which the ``srv_*``
ports enter. Each macro has all its pins on one long edge, on M4, and is
turned (R0 or MY) so that pairs face each other across a 5.022 um channel
that carries wires only. Rows under 14 um wide are left out, since they get
no taps. The ingress sits at the west end, by the ``re_*`` pins, and the
decision unit at the east end, by the ``dec_*`` pins. ``clk``, ``rst_n`` and
the scan ports are at the centre of the south edge.

Every switching port has a buffer beside its pin, put in before global
placement. The registers within two cells of a ``re_t*``, ``srv_t*`` or
``dec_t*`` pin are held in a band by their edge during placement: 20 um deep
along the west and east edges over the span of the pins, and the centre gap's
rows below the serving pins.

.. code-block:: none

                         north: srv_* (centre)
    +--------------------------------------------------------------+
    | Q0 macros      | Q1 macros   | gap | Q2 macros   | Q3 macros  |
    |----------------------------------------------------------------|
    | ingress        lane and estimator           decision, output |
    |----------------------------------------------------------------|
    | Q0 macros      | Q1 macros   |     | Q2 macros   | Q3 macros  |
    +--------------------------------------------------------------+
    west: re_*        south: clk, rst_n, scan_* (centre)       east: dec_*

Signals use M1 to M7. The grid has M1 and M2 rails, straps on M8
(horizontal) and M9 (vertical, 1.5 um wide, each net every 5 um, 1.0 um
between the nets as the LEF asks beside wide wires), and via stacks to the
rails and to the macros' M4 supply pins. The rails are 0.018 um wide, so
the M9 pitch, which sets the distance from a cell to the nearest stack of
its net, decides most of the drop in the dense logic. The stacks place single V6 cuts 78 nm apart, since
the grid generator's two-cut arrays set them 34 nm apart against the 45 nm
V6 spacing of the kit's rules.

Clocks, scan and power
----------------------

``clk`` enters at the centre of the south edge. The lane's registers sit
behind clock gates, one for each group of pipeline stages, with ``scan_en`` as
test enable; a gate's enable includes the reset, and valid flags stay on the
free-running clock. ``srv_clk`` has its own tree. In shift mode the test clock
multiplexer clocks the serving domain from ``clk``, so all chains shift on one
clock.

The tree of ``clk`` is built of SLVT buffers, and every clock gate is an
SLVT cell. The 5% derate falls on the part of the tree that a launching
and a capturing register do not share, so it grows with the insertion
delay, as does the spread between branches. With LVT buffers and RVT gates
the tree ran from 288 to 324 ps and the lane's worst paths lost up to
47 ps to skew; in SLVT it runs from 262 to 281 ps. The tree's cells count
against the SLVT limit and are never swapped back. After the tree, a
register clock gate whose registers' inputs (or its own enable) miss
setup, while their outputs have over 30 ps more slack, gets one buffer in
front of its clock pin, which clocks its registers about 20 ps later. The
lane's ``x_level`` sums and the decision output's entries are such cases,
since their launching registers sit behind gates that the tree clocks
later.

Each SRAM is clocked through a clock gate of its own, enabled by the macro's
chip enable and not ``scan_en``, so the macro sees a clock edge only in
cycles that access it. The gate latches its enable while ``clk`` is low. The
chip enable must therefore settle before the rising edge of the access at the
gate's own clock pin, which is earlier than the macro's clock by the gate's
delay; this is timed as a clock-gating check. Every access and its read data
fall in the same cycle as with a free-running macro clock. Each gate stands at the foot of its macro's pin channel and
hangs on the register tree where the macro's arrival comes nearest the
registers' mean. A macro whose write paths have less slack than its read
paths by over 45 ps after the tree gets one clock buffer in front of its
gate, which clocks it about 20 to 45 ps later. The SRAMs are
on no scan chain, so their gates have the test enable tied low and the enable
held low while ``scan_en`` is high, which keeps the shifting flip-flops from
writing them.

After the floorplan every flip-flop but those of the synchronizers is
replaced by the kit's scan flip-flop, which inverts, and after global
placement the flip-flops are stitched by location into 16 chains, from
``scan_in[i]`` to ``scan_out[i]``, with ``scan_en`` as the shift enable.
Chains 0 to 14 hold the ``clk`` domain's flip-flops in equal shares, and
chain 15 holds the serving domain's alone, so that no hop joins the two
clocks. In the functional mode the ports of chain 15 are timed on
``srv_clk`` and the others on ``clk``; in shift mode all are on ``clk``.

The static drop is held to 3% on each rail at the workload's power, with
0.9, 1.4 and 2.6 mW per 256x64, 256x128 and 256x256 macro. The block is fed
from the chip's bumps above it, modelled as sources on M9. Each rail has
40 bumps on a 50 um square pitch over the whole die, in rows 25 um from the
south edge, with the VSS columns 25 um east of the VDD columns (VDD from
12.5 um, VSS from 37.5 um). A bump is a 16 um square pad, so it feeds the
M9 strap of its net beneath it along 16 um, and the analysis takes that
length of strap as eleven source points. The block is one level, so its sign-off timing is already flat and
the drop limit is not shared with another level.

The SRAM Liberty charges about 1.345 pJ on every clock edge at a macro,
whether or not the cycle accesses it. With free-running macro clocks this
gave 3.63 mW for each macro, and 168 mW of the block's 201 mW at TT (run
signoff-81e7541). With the gated clocks the macros' clock power follows their
accesses. During the reset and the clearing sweep every macro is clocked in
every cycle. On the workload the block then takes 86.1 mW at TT (run
so-power), and the static drop is 2.12% on VDD and 1.82% on VSS.

RTL freeze
----------

The RTL was first frozen at commit 649e3ec. The last changes before it came
from the routed timing reports and the full-rate run (the run record "Routed
setup on the one-lane netlist", and the latency review of the design
review). From the freeze on, an RTL change needs a reason from a report, a
review or a failing test.

Two changes followed, each with its reason in the run records "Static IR
drop" and "Functional setup at the slow corner": a clock gate for each SRAM
(the power and IR reports) and the sweep's zero data forced at each macro by
a flag copy of its own (a timing report). Both had the design review of the
section "Review of the changes after freeze". The RTL was frozen again at
commit 1f36c88, with the outline unchanged.

A third change followed from a failing test: groups that end on a pilot RE
left at 49 + k cycles against 36 + k (``+test=pilot_end``, run record
"Latency of groups that end on a pilot RE"). The pilot path change had the
design review of the section "Review of the pilot path change". The RTL was
frozen again at commit be70595.

A fourth change followed from three failing tests (``+test=pacing``,
``+test=pilot_wait`` and ``+test=partial_close``, run record "Latency of
lane pacing, pilot sequence and partial groups"): a lane's set-up no longer
waits for the decision unit's read, the sequence bits are computed per pilot
without generator state, and a PRB's close-order entry is queued at its
RE 0. The change had the design review of the section "Review of the
latency mends". The RTL was frozen again at commit 1bc0779.

A fifth change followed from two failing tests (``+test=pilot_symbol`` and
``+test=pilot_symbol_full_rate``, run record "Pilot staging, register names
and the refrozen layout"): with one PRB per symbol and a symbol of pilots
before a window's last, the window's decision came at 39 + k and 128 + k,
because a pilot taken one cycle before the output was freed went through
staging and kept the pilots behind it four cycles late. A staged pilot now
moves to the output as soon as the output is free. The change had the
design review of the section "Review of the pilot staging change". With it,
commit 7df6f30 declares four register arrays that only constant indexes
reach as packed vectors, at unchanged function, so that sign-off's rtl
check pairs their registers with the netlist's. The RTL is frozen again at
commit 7df6f30, with the outline unchanged, and the B0 clock is reached by
timing ECO rounds on the routed A0 database of that netlist.
