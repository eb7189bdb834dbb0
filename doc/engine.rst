Equalizer engine algorithm
==========================

An engine equalizes one normal burst of 157 samples at one sample per symbol. It estimates a five-tap
channel from the training sequence under the GMSK and the 8PSK derotation, keeps the hypothesis whose
estimate holds more energy, and then equalizes each half-burst outward from the training sequence
with a whitened matched prefilter and a soft-output decision-feedback trellis. Half 0 (symbols 60 down
to 0) is equalized and traced back first, then half 1 (symbols 87 up to 147). The result is 116 (GMSK)
or 348 (8PSK) soft values, sent to the combiner as four values per link beat.

Every operation below is on integers. A right shift ``>>`` is arithmetic, so it rounds towards minus
infinity. ``clamp(x, lo, hi)`` saturates. Complex values are pairs of integers, ``conj`` negates the
imaginary part, and a complex product is four real products and two additions, computed exactly before
any shift. The reference model of the engine is bit-exact with this chapter, and its function
``equalize(words, tsc)`` returns the detected modulation (0 GMSK, 1 8PSK) and the soft values.

Samples and derotation
----------------------

Sample beat k of the slot (slot word k + 1) holds samples 3k to 3k + 2, with I in the low and Q in
the high 10 bits of each 20-bit field, as the Interface specification, section Intake stream, packs them. The engine
reads samples from its slot whenever it needs them and never holds more than a few. Samples with an
index below 0 or above 156 are taken as zero.

Sample n is derotated by the phasor of index ``k = (-r * n) mod 16``, in steps of pi/8, with r = 4 for
GMSK (pi/2 per symbol) and r = 3 for 8PSK (3pi/8 per symbol)::

    c = COSINE[k]
    s = COSINE[(k - 4) mod 16]
    y.re = (I * c - Q * s) >> 8
    y.im = (I * s + Q * c) >> 8

.. table:: Derotation table, ``round(256 cos(k pi/8))``

   =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   k = 0  1      2      3      4      5      6      7      8      9      10     11     12     13     14     15
   =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   256    237    181    98     0      -98    -181   -237   -256   -237   -181   -98    0      98     181    237
   =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The products are 10 by 10 bits and ``y`` is 11 bits signed. After derotation both modulations are
modelled by the same linear channel ``y[n] = sum over l = 0..4 of h[l] x[n - l]`` plus noise, where
``x[n]`` is +1 or -1 for GMSK (the differential encoding of GMSK cancels, so ``x[n] = 1 - 2 d[n]``
for the data bit ``d[n]``) and ``exp(j pi l / 4)`` for the 8PSK symbol number l.

Symbols and training sequences
------------------------------

The 8PSK symbol number follows the Gray mapping of 3GPP TS 45.004 (Modulation), clause 3.2. A GMSK bit
0 and the 8PSK bits 111 both give +1, so the tail symbols (0 to 2 and 145 to 147) are +1 for both
modulations, and a training bit b gives the symbol ``1 - 2b`` for both.

.. table:: 8PSK mapping, bits MSB first

   ===============  ===  ===  ===  ===  ===  ===  ===  ===
   symbol number l  0    1    2    3    4    5    6    7
   bits             111  011  010  000  001  101  100  110
   ===============  ===  ===  ===  ===  ===  ===  ===  ===

The training sequence codes are those of the normal burst in 3GPP TS 45.002 (Multiplexing and
multiple access on the radio path), clause 5.2.3. The first training bit, that of symbol 61, is bit 25
of the value below. Each code is its central 16 bits extended cyclically by five bits on either side,
and the periodic autocorrelation of those 16 bits as +1 and -1 is 16 at lag 0 and 0 at lags 1 to 5.

.. table:: Training sequence codes

   ===  ==========
   tsc  code
   ===  ==========
   0    26'h0970897
   1    26'h0B778B7
   2    26'h10EE90E
   3    26'h11ED11E
   4    26'h06B906B
   5    26'h13AC13A
   6    26'h29F629F
   7    26'h3BC4BBC
   ===  ==========

Channel estimate
----------------

For each hypothesis the taps are correlations of the derotated samples 70 to 85 with the training
symbols::

    H[l] = sum over n = 70..85 of t[n - l] * y[n]      (l = 0..4, t = +1 or -1)
    h[l] = H[l] >> 3

Samples 70 to 85 meet training symbols 66 to 85 only, and over that window the matrix of training
symbols has orthogonal columns of energy 16 because of the autocorrelation property above. The
least-squares estimate is therefore this correlation divided by 16, and ``h`` holds it with one
fractional bit (12 bits signed). No multiplication is needed apart from the derotation.

Blind detection
---------------

The quality of an estimate is its energy ``E = sum over l of (h[l].re^2 + h[l].im^2)`` (26 bits).
Because the columns are orthogonal, the residual error of the fit over the window equals the received
energy less 16 times the estimate energy, and the received energy is the same for both hypotheses.
The larger energy therefore marks the smaller residual. 8PSK is detected when ``E_8psk > E_gmsk``, so
a tie goes to GMSK. Both halves use the estimate of the detected modulation.

Prefilter
---------

The trellis keeps one (8PSK) or four (GMSK) symbols in its state and takes the remaining taps from
decisions, so the channel seen by the trellis must have its energy at the front in the direction of
processing. The prefilter is a whitened matched filter ``q`` of nine complex taps, computed for each
half from the estimate and applied to the samples as the trellis reads them. For half 1 the taps are
``g[l] = h[l]``. For half 0, which runs backwards, they are reversed, ``g[l] = h[4 - l]``, and the
whole computation below is repeated on them before half 0 starts.

Autocorrelation, for k = 0 to 4::

    R[k] = sum over l = k..4 of g[l] * conj(g[l - k])
    s    = max(0, bitlength(R[0].re) - 11)
    p[k] = R[k] >> s                                  (12 bits signed)
    e    = p[0].re + (p[0].re >> 4)                   (diagonal load of 1/16)

Linear prediction of order 4 by the Levinson recursion, with coefficients ``a`` in units of 1/512
(``a[0] = 512``, the others start at 0). If ``e`` is 0 the recursion is skipped. For m = 1 to 4::

    u     = p[m] + ((sum over i = 1..m-1 of a[i] * p[m - i]) >> 9), each part clamped to 12 bits signed
    b     = bitlength(e)
    M     = e >> (b - 6) if b >= 6, else e << (6 - b)            (32..63)
    k     = (-u * RECIPROCAL[M - 32]) >> (b + 1), each part clamped to 12 bits signed
    a[i]  = a[i] + ((k * conj(a_old[m - i])) >> 9), for i = 1..m-1, clamped to 12 bits signed
    a[m]  = k
    e     = max(1, e + ((k.re * u.re + k.im * u.im) >> 9))

``a_old`` is the coefficient set before the update of step m. The reciprocal table holds
``floor(2^17 / (2M + 1))`` for M = 32 to 63, 11 bits unsigned, so ``RECIPROCAL[M - 32] * 2^-(b + 10)``
approximates ``1 / e``.

.. table:: Reciprocal table, entries 0 to 31 in rows of eight

   ====  ====  ====  ====  ====  ====  ====  ====
   2016  1956  1899  1846  1795  1747  1702  1659
   1618  1579  1542  1506  1472  1440  1409  1379
   1351  1323  1297  1272  1248  1224  1202  1180
   1159  1139  1120  1101  1083  1065  1048  1032
   ====  ====  ====  ====  ====  ====  ====  ====

The filter is the channel convolved with the prediction error filter, normalized to 12 bits::

    Q[m] = sum over i = 0..4, 0 <= m - i <= 4, of g[m - i] * a[i]      (m = 0..8)
    v    = max(0, max over all parts of sigbits(Q) - 11)
    q[m] = Q[m] >> v

``sigbits(x)`` is the bit length of x for x >= 0 and of ``-x - 1`` for x < 0, so that ``x >> v``
fits the stated signed width. The channel after the prefilter, in the direction of processing, is::

    C[k] = sum over m = 0..4-k of g[k + m] * conj(q[m])                  (k = 0..4)
    w    = max(0, max over all parts of sigbits(C) - 9)
    c[k] = C[k] >> (w + 1)                                               (9 bits signed)

``c[0]`` is real and positive up to rounding, and the energy of ``c`` lies mostly in its first two
taps. The extra shift by one in ``c`` removes the fractional bit of ``h``. The prefiltered sample for
the trellis step of symbol n is::

    half 1:  Z = sum over m = 0..8 of y[n + m]     * conj(q[m])
    half 0:  Z = sum over m = 0..8 of y[n + 4 - m] * conj(q[m])
    z = clamp(Z >> w, -1024, 1023)                                       (each part, 11 bits signed)

Half 0 reads samples 64 down to -4, and half 1 reads 87 up to 155. Samples outside the burst count as
zero, and the only steps that see them are tail steps.

Trellis
-------

Each half is 61 steps, one per symbol in the order of processing (half 0: step j is symbol 60 - j,
half 1: step j is symbol 87 + j). Steps 58 to 60 are the tail symbols. Writing ``x1..x4`` for the
symbols of the four steps before the current one, the model is ``z = c[0] x0 + c[1] x1 + c[2] x2 +
c[3] x3 + c[4] x4``.

.. table:: Trellis state

   ==========================  ====================================  =================================
   item                        GMSK                                  8PSK
   ==========================  ====================================  =================================
   states                      16                                    8
   state index                 bit j-1 is the bit of x_j (j = 1..4)  symbol number of x1
   taps from the state         c[0] to c[4], full state              c[0], c[1]
   taps from feedback          none                                  c[2] to c[4], from the survivor
   branches per step           32                                    64
   decision stored per state   1 bit: bit of x4 of the predecessor   3 bits: predecessor state
   reliability per state       3 bits                                5 bits
   ==========================  ====================================  =================================

For 8PSK every state keeps the symbol numbers of x2, x3 and x4 of its own survivor (9 bits a state).
A new state takes its survivor's x1 and x2 as its x2 and x3.

Products with the constellation come from a table built once a half. For each tap ``c[j]`` the
diagonal product is ``d = (((c.re - c.im) * 181) >> 8, ((c.re + c.im) * 181) >> 8)``, and the product
with symbol number l is ``c`` (l even) or ``d`` (l odd), multiplied ``l >> 1`` times by j
(``(re, im) -> (-im, re)``). Entries are 10 bits signed. GMSK uses the entries of l = 0 (+1) and
l = 4 (-1).

For each state, the target ``t = z - sum over j = 1..4 of c[j] x_j`` (13 bits signed) is formed
once. For each branch with new symbol x0::

    e  = clamp(t - c[0] x0, -255, 255), each part
    bm = (e.re^2 + e.im^2) >> 2                                          (15 bits)
    candidate = min(65535, metric[state] + bm)

The branch metric is the squared Euclidean distance, because the reliabilities are differences of
path metrics and keep their meaning only with the squared distance. Clamping the error to 9 bits
limits the squarers to 8 by 8 bits and affects only branches that are far from the sample.

For each new state, the candidate with the smallest value wins, and a tie goes to the lower
predecessor index. The difference between the second smallest and the smallest candidate, ``D``, is
stored as the reliability ``min(7, D >> 10)`` (GMSK) or ``min(31, D >> 8)`` (8PSK). At steps 58 to 60
every new state whose newest symbol is not +1 gets the metric 65535, which forces the tail. After every
step the smallest new metric is subtracted from all metrics, so path metrics are 16 bits unsigned.

At the first step the state of the training symbols next to the half (symbols 86 to 83 for half 1,
61 to 64 for half 0) has metric 0 and all other states 65535. For 8PSK every state starts with the
training symbols as its x2 to x4.

Path memory and traceback
-------------------------

Step j writes word j of the path memory, with state s at bits ``[4s+3:4s]`` for GMSK (decision in the
low bit, reliability above it) and ``[8s+7:8s]`` for 8PSK (decision in the low three bits). A half
uses words 0 to 60.

Traceback starts from the state with the smallest final metric (the lowest index on a tie). The margin
between the second smallest and the smallest final metric, quantized as a reliability, counts as the
merge value of a virtual step 61. From step 60 down to step 0 the word of the step is read, the symbol
of the step is the newest symbol of the current state (bit 0 for GMSK, the state for 8PSK), the merge
value of the step is the stored reliability of that state, and the predecessor becomes the current
state (GMSK ``(s >> 1) | (decision << 3)``, 8PSK the decision).

A merge at step k compares paths that differ in the symbol of step ``k - 4`` (GMSK) or ``k - 1``
(8PSK). The reliability of the symbol of step j is the minimum merge value over the four steps
``j + D`` to ``j + D + 3`` with D = 4 (GMSK) or 1 (8PSK). Traceback reads the path memory downwards,
so these values are already known when step j is reached.

Soft values and link
--------------------

Only steps 0 to 57 give soft values. The magnitude is the reliability (GMSK) or the reliability
shifted right by 2 (8PSK), so it is 0 to 7. A bit of 1 gives the positive value and a bit of 0 the
negative value. The bit of a GMSK symbol is 0 for +1 and 1 for -1. An 8PSK symbol gives its three bits
MSB first, and all three share the magnitude of the symbol.

The order is that of the Specification, section Soft values: half 0 symbols 3 to 60, then half 1
symbols 87 to 144. Half 0's traceback runs from symbol 0 upwards and gives its values in that order,
so they go to the link directly. Half 1's traceback runs from symbol 147 downwards, so its values are
written back into the path memory word of their step as they are found and read out again upwards.
Four values make a link beat, value k at ``[4k+3:4k]``, which gives 29 (GMSK) or 87 (8PSK) beats. The
beat holding 8PSK values 172 to 175 joins the end of half 0 and the start of half 1.

.. table:: Widths

   ===============================  ==============================
   quantity                         format
   ===============================  ==============================
   derotated sample y               11 bits signed
   correlation H                    15 bits signed
   channel estimate h               12 bits signed, 1 fraction bit
   estimate energy E                26 bits unsigned
   normalized autocorrelation p     12 bits signed
   prediction coefficients a        12 bits signed, 9 fraction bits
   prefilter taps q                 12 bits signed
   prefiltered channel c            9 bits signed
   constellation products           10 bits signed
   prefiltered sample z             11 bits signed
   target t                         13 bits signed
   clamped error e                  9 bits signed
   branch metric                    15 bits unsigned
   path metric                      16 bits unsigned, saturating
   reliability                      3 bits (GMSK), 5 bits (8PSK)
   soft value                       4 bits signed, -7 to +7
   ===============================  ==============================

Every multiplication is at most 12 by 12 bits.

Cycle schedule
--------------

The table gives the schedule of the RTL for an 8PSK burst, from the dispatch cycle to the cycle of the
last link beat, without crossbar contention and with a link that is always ready. The front end and
the trellis overlap where the halves meet, and each row ends where the next phase begins on the
longer of the two paths.

.. table:: Cycle schedule of an 8PSK burst

   ====================  ======  ==============================================================
   phase                 cycles  work
   ====================  ======  ==============================================================
   dispatch              1       slot address, first read request
   estimate              370     per hypothesis, 16 samples derotated and accumulated into each
                                 of five taps (173 and 169 cycles), then five squares and the
                                 compare (14 cycles)
   prefilter, half 0     391     autocorrelation, Levinson recursion, filter and channel taps
   trellis, half 0       1,531   constellation table, window preload and first sample (53),
                                 61 steps of 24 cycles, final pass for the best state (14)
   prefilter, half 1     311     the part left when the trellis of half 0 ends, since the front
                                 end starts 67 cycles earlier and the traceback of half 0
                                 (64 cycles) runs beside it
   trellis, half 1       1,528   as for half 0
   traceback, half 1     187     61 reads and 58 write-backs, then 58 reads to the link
   total                 4,319   against the limit of 5,400 cycles for an 8PSK burst
   ====================  ======  ==============================================================

The front end issues its products into four register stages: the operands, the carry-save pair of
the multiplier, the completed pair (or derotated sample) and the sum. A post stage then shifts,
saturates and writes the sum, so a result is written at the end of the fourth cycle after its
product issues, and its imaginary part one cycle later. An operation that needs an earlier result
waits until the datapath is empty. The operand selects are registered, so an operation is held for
one cycle after the sequencer moves, which costs nothing after a complex product, whose imaginary
part takes that cycle, and makes each real product take two cycles.

The trellis issues one predecessor state a cycle. A branch reaches its candidate six cycles after
issue, through the survivor symbols, two partial targets, the target, the error magnitudes and the
squared distance, and the compare and select takes the seventh cycle. The new metrics of a step are
written by the end of its cycle 23, and the next step reads its first metric in its cycle 3, so the
steps follow each other without a gap.

A trellis step of 24 cycles has four branch-metric units, each with two 8 by 8 squarers, so the 64
8PSK branches take 16 cycles and the add-compare-select, normalization, path-memory write and the next
prefiltered sample fill the rest. The prefiltered sample takes 36 real products a step, and one new
sample is derotated (4 products), so two 12 by 12 multipliers are enough within the step. The trellis
reads one queue word every three steps. GMSK follows the same schedule with 32 branches a step. Its
prefilter copies no taps and its final pass covers 16 states, and the burst takes 4,315 cycles.

Simplifications
---------------

The engine is simpler than a commercial EDGE receiver in the following ways:

* The burst is taken as synchronized by the front end. There is no timing search, so the five-tap
  window starts at a fixed sample, and channel energy outside it acts as noise.
* The channel is taken as constant over the burst, with no frequency offset correction and no
  tracking.
* The 8PSK trellis has one symbol of state. A reduced-state receiver with more states or more taps
  in the state loses less to decision feedback on channels with strong late paths.
* The prefilter comes from order-4 linear prediction with a fixed diagonal load, not from a
  feedforward filter matched to a measured noise level, so some precursor energy remains.
* Blind detection uses the estimate energy alone.
* There is no noise estimate, so soft values are metric differences on a fixed scale rather than
  scaled log-likelihood ratios.
* The reliability of a symbol is the smallest merge difference over a fixed window along the
  survivor, without checking whether the competing path differs in that symbol. The three bits of an
  8PSK symbol share one reliability.
