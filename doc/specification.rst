==============================================
Chirp-tag correlation detector specification
==============================================

The chirp-tag correlation detector (``ctd``) finds the chirps of acoustic tags
in the single hydrophone channel of the receiver and reports tag IDs. It
buffers complex baseband samples, correlates every new block of 512 samples,
together with the block before it, against twelve chirp replicas in the
frequency domain, subtracts the chirps that it found, searches the window once
more and decodes the slope sequences of the detections into tag IDs.

The detector is one flat block on sky130 (``sky130_fd_sc_hd`` and eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros). It is closed at the slow corner
(ss, 1.60 V, 100 °C) at 78.125 MHz, with hold also checked at the fast corner,
under the restricted cell list of section `Restricted cell list`_. The ports
and registers, as seen from outside, are specified in *Chirp-tag correlation
detector interface*.


Data flow
=========

The front end delivers 16-bit I and Q samples at 625 kS/s on a valid-only
stream in ``clk_smp``. The samples cross into ``clk_core`` through an
8-word Gray-coded FIFO (``ctd_sample_fifo``), and the buffer writer
(``ctd_buffer_writer``) writes them into a ring of 2,048 samples held in four
buffer banks (B0 to B3). While it writes, the writer keeps the energy and the
peak of each 256-sample segment of the ring.

Every 512 samples written complete a block. At each completed block the
sequencer (``ctd_sequencer``) starts a search over the newest 1,024 samples,
the window. The next block is written into the two segments after the window,
which the search does not read, as long as at most 1,024 samples arrive during
one search (*Chirp-tag correlation detector interface*, section Sample port).

A search is a forward transform of the window and, for each of the twelve
replicas, a spectral product and an inverse transform. The transform engine
(``ctd_engine``) does both in place in four transform banks (X0 to X3) with
block floating point. The replica spectra are not stored. The replica
oscillator (``ctd_replica_osc``) computes them bin by bin from a quadratic
phase and a raised-cosine taper. The last pass of each inverse streams the
correlation, two valid lags a cycle, into the peak picker
(``ctd_peak_picker``), which keeps the four strongest candidates of the
search.

The canceller (``ctd_canceller``) regenerates each candidate of the first
search in time, scales it by the candidate's complex peak and subtracts it from
the window in the buffer banks. The window is then searched again (the
re-search), with the first search's candidates held as guards so that their
residue is not reported. The candidates of both searches go to the ID decoder
(``ctd_id_decoder``) in increasing lag order. The decoder tracks slope
sequences, matches them against a table of 16 tag codes and writes 64-bit
records into an 8-deep detection FIFO (``ctd_det_fifo``), which drives the
valid/ready detection port.

Configuration is written over APB in ``clk_apb``. The bridge
(``ctd_apb_bridge``) passes each access to the register file (``ctd_regs``) in
``clk_core`` by a request and acknowledge toggle.

The front end's 80-bit sample-and-status bus to the logging controller crosses
the block from west to east through two register ranks on ``clk_core``
(``ctd_passthrough``). It has no function in the detector.

Technology is kept behind four wrappers: ``ctd_sram_bank`` (the macro with its
input and read-data registers), ``ctd_clock_gate`` (``sdlclkp`` with its test
enable from ``scan_en``), ``ctd_sync`` and ``ctd_reset_sync``.


Search schedule
===============

The writer takes at most one sample every four core cycles from the sample
FIFO, writes it at ring index ``wr_idx`` and increments ``wr_idx`` modulo
2,048. The sample port can carry a sample in every ``clk_smp`` cycle, which is
one in 7.8 core cycles, so the writer never holds the FIFO back. A block is
complete after each write of ring index 511, 1,023, 1,535 or 2,047. After a core
reset ``wr_idx`` is 0 and no search starts until 1,024 samples have been
written since that reset (``STATUS.primed``). The first search therefore
starts at the second block completion and never reads a sample from before
the reset.

The window of a search starts at ring index ``start = (wr_idx - 1024) mod 2048``,
where ``wr_idx`` is the value after the write that completed the block. The
start is a multiple of 512, and window sample ``n`` (0 to 1,023) lies at ring
index ``(start + n) mod 2048``.

Sample time is a 32-bit count of the samples written since the core reset.
Window sample ``n`` has time ``T_start + n``, where ``T_start`` is the count
when the block completed minus 1,024. A sample that the sample FIFO drops is
never written, so it is not counted.

A search runs these steps in order:

#. a forward transform of the window,
#. twelve inverse transforms, replica ``r`` = 0 to 11,
#. cancellation of each first-search candidate,
#. a forward transform of the cancelled window,
#. twelve inverse transforms (the re-search),
#. hand-over of the candidates of both searches to the ID decoder, in
   increasing lag order, with ties taken first-search first and then by the
   lower replica.

A search starts at a block completion when ``CTRL.enable`` is 1, the ring is
primed and no search is running. ``STATUS.busy`` is 1 from the start of a
search until its hand-over ends. The decoder hands the last records of a
search to the detection FIFO, and counts its failures in ``DEC_FAIL``, at most
18 core cycles after ``STATUS.busy`` falls. The detection port never holds the
decoder back, so this holds also while the FIFO is full. A record dropped
there is counted in ``DROPPED``, and sets ``STATUS.lost``, one core cycle
after it reaches the FIFO. A block that completes while
a search is running is skipped. No search is made for it, ``SKIPPED`` counts
it, and the next search starts at the first block completion after the running
search ends. Clearing ``CTRL.enable`` stops new searches. A running search
finishes all six steps.


Transform schedule and bank mapping
===================================

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 12 10 40 38

   * - banks
     - macros
     - content
     - ports
   * - B0 to B3
     - 4
     - sample ring, 512 samples each
     - port 0 writes (writer, canceller), port 1 reads (forward pass 0,
       canceller)
   * - X0 to X3
     - 4
     - spectrum and working array of the transforms
     - port 0 writes, port 1 reads, both every engine cycle; port 1 also
       serves the peak picker's read-back between inverses

Every word is ``{Q[15:0], I[15:0]}`` with I in bits 15 to 0. Ring index ``w``
(11 bits) lies in segment ``w[10:8]``, in bank ``w[9:8]`` at word address
``{w[10], w[7:0]}``. Segment ``s`` is therefore in bank ``s mod 4``, and the
four segments of a window are in four different banks.

Transform address ``a`` (10 bits) lies in bank
``(a[1:0] + a[3:2] + a[5:4] + a[7:6] + a[9:8]) mod 4`` at word address
``{region, a[9:2]}``, where region 1 is the spectrum and region 0 the working
array. The four addresses of a radix-4 butterfly differ in one base-4 digit
only, so they always lie in four different banks. Each bank then does one read
on port 1 and one write on port 0 a cycle.

``ctd_sram_bank`` registers the address, select and write data beside the
macro, on the side where the macro has those pins, and captures the read data
in a register beside the macro because the macro delivers it after the falling
edge. A read presented in cycle ``t`` gives data at the wrapper output in cycle
``t + 3``. A write presented in cycle ``t`` is written at the rising edge that
ends cycle ``t + 1``. Port 0 is used for writes only (``web0`` = 0,
``wmask0`` = 4'hF) and port 1 for reads only. Both chip selects are held off
while ``scan_en`` is 1.

The buffer writer has priority on port 0 of the buffer banks. When the
canceller needs the same bank's port 0 in the same cycle, the canceller waits a
cycle. Their addresses never meet at the sample rates for which records are
specified, because the writer then writes outside the window and the canceller
inside it.

Transform passes
----------------

Both transforms have five radix-4 passes of 256 butterflies. The engine has
``LANES`` complex multiply lanes (``ctd_cmul``, three pipeline stages each),
each with its own sine table. The block is built with three lanes, and two are
also allowed. A butterfly with three non-trivial products takes 1.5 cycles at
2 lanes and one cycle at 3 lanes. Between passes the pipeline drains (about 11
cycles), because a pass reads what the previous pass wrote.

The forward transform is decimation in frequency. Its pass 0 reads window
samples ``n``, ``n+256``, ``n+512`` and ``n+768`` from the four buffer banks
and writes the working array. Passes 1 to 3 work in place in the working
array. Pass 4 has trivial twiddles, uses no lane and writes the spectrum region
in digit-reversed order.

The inverse transform is decimation in time on the digit-reversed spectrum.
Its pass 0 has trivial twiddles, so the lanes form the spectral product there
(four products a butterfly, 512 cycles at 2 lanes and about 342 at 3). It reads the
spectrum region and writes the working array, visiting its butterflies in
order of frequency bin so that the replica oscillator steps by one bin a
butterfly. Passes 1 to 4 work in place. Butterfly ``n`` of pass 4 gives
lags ``n``, ``n+256``, ``n+512`` and ``n+768``. Lags ``n`` and
``n+256`` are the valid overlap-save lags and go to the peak picker. For
``n`` < 8 lag ``512+n`` also goes there as a guard lag, and the rest are
circular wrap-around and are dropped. A replica must therefore be at most 512
samples long.

The cycle counts of a search are derived in section `Sizes and margins`_.


Number formats and arithmetic
=============================

This section defines the arithmetic exactly. The reference model and the RTL
agree bit for bit.

Notation
--------

* ``x >>> s`` is an arithmetic shift right.
* ``rnd(x, s) = (x + 2^(s-1)) >>> s`` for ``s`` > 0, and ``x`` for ``s`` = 0.
  It rounds half up.
* ``sat16(x)`` clamps ``x`` to [-32768, 32767].
* ``bitlen(m)`` is the number of bits of the unsigned integer ``m``, and
  ``bitlen(0)`` = 0.
* ``rha(v)`` rounds the real number ``v`` to the nearest integer, halves away
  from zero.
* Every phase accumulator and sample time is taken modulo 2^32.

Data words are 16-bit signed I and Q. ``|x|`` of a word is
``max(|I|, |Q|)``, and ``|-32768|`` is 32768.

Sine table
----------

For a 10-bit phase ``p`` (0 to 1,023, one turn in 1,024 steps)::

   cos16(p) = rha(32767 * cos(2*pi*p/1024))
   sin16(p) = rha(32767 * sin(2*pi*p/1024))

Each lane holds the first octant (``p`` = 0 to 128) and folds every other
phase onto it by symmetry, which gives these values exactly at every phase.
The forward twiddle is ``W(i) = cos16(i) - j*sin16(i)`` and the inverse
twiddle is its conjugate, ``cos16(i) + j*sin16(i)``.

Complex multiply
----------------

A lane multiplies two 16-bit signed complex operands::

   (a + jb)(c + jd):  re = sat16(rnd(a*c - b*d, 15))
                      im = sat16(rnd(a*d + b*c, 15))

Block floating point
--------------------

Before each pass the engine pre-shifts every word that the pass reads,
``x' = rnd(x, s)`` for I and Q, with ``s = max(0, bitlen(m) - 12)``. ``m`` is
the largest ``|x|`` of the data that the pass reads:

* forward pass 0: the window peak, the largest segment peak ``M_s`` of the
  window's four segments (section `Segment energy and peak`_),
* every other pass: the largest ``|x|`` that the previous pass wrote, tracked
  while writing. Inverse pass 0 uses the spectrum's ``m``, tracked during
  forward pass 4.

The forward exponent ``e_f`` is the sum of the five forward shifts and the
inverse exponent ``e_i`` the sum of the five inverse shifts. Correlation
values carry ``e = e_f + e_i``, so that peaks of different windows and
replicas compare on one scale. Butterfly sums are formed at full width and
every butterfly output is passed through ``sat16``. The pre-shift keeps every
input within 4,096, so the saturation never acts in a transform.

Forward transform
-----------------

Pass ``p`` (0 to 4) has span ``Ns = 1024 / 4^p`` and ``Q = Ns / 4``. The
butterfly of group ``g`` (0 to ``4^p - 1``) at position ``n``
(0 to ``Q - 1``) reads the addresses ``g*Ns + n + q*Q`` for ``q`` = 0 to 3,
pre-shifts them to ``x0`` to ``x3`` and computes::

   A = x0 + x2    B = x0 - x2    C = x1 + x3    D = x1 - x3
   y0 = A + C     y1 = B - jD    y2 = A - C     y3 = B + jD

Output ``y0`` is written through ``sat16``. Outputs ``y1``, ``y2`` and ``y3``
are saturated to 16 bits and multiplied in the lanes by ``W(n*4^p)``,
``W(2*n*4^p)`` and ``W(3*n*4^p)``. The lanes multiply also where the twiddle
index is 0, by ``W(0) = 32767``. Output ``yq`` is written back to the address
that ``xq`` came from. Pass 0 reads window sample ``g*Ns + n + q*Q`` from the
buffer banks and writes the working array. Pass 4 has ``Q`` = 1 and trivial
twiddles, uses no lane and writes the spectrum region. Spectrum address ``a``
then holds bin ``digitrev5(a)``, the base-4 digit reversal of the five digits
of ``a``.

Inverse transform
-----------------

Pass ``p`` (0 to 4) has ``Q = 4^p`` and ``Ns = 4*Q``. The butterfly of group
``g`` at position ``n`` (0 to ``Q - 1``) reads the addresses
``g*Ns + n + q*Q``, pre-shifts them to ``x0`` to ``x3``, multiplies ``xq`` by
``Vq`` to give ``vq`` and computes::

   A = v0 + v2    B = v0 - v2    C = v1 + v3    D = v1 - v3
   y0 = A + C     y1 = B + jD    y2 = A - C     y3 = B - jD

Each output goes through ``sat16`` and is written back in place.

* Pass 0 (the product pass) multiplies all four inputs by the replica spectrum,
  ``Vq = H(f)`` of the bin that the address holds (address ``a`` holds bin
  ``digitrev5(a)``). It reads
  the spectrum region and writes the working array. The butterflies are
  visited in order of bin: for ``k`` = 0 to 255 the group is
  ``g = digitrev4(k)``, whose addresses ``4g + q`` hold bins ``k + 256*q``.
* Passes 1 to 4 use ``V0 = 1`` (no lane) and
  ``Vq = cos16(i) + j*sin16(i)`` with ``i = q * n * (1024 / Ns)``. As in the
  forward transform, ``V1`` to ``V3`` go through the lanes also where ``i`` is
  0.
* Pass 4 (``Q`` = 256, one group, ``n`` = 0 to 255) writes its outputs in
  place like the others, and the peak picker reads its candidates' values
  from there (section `Candidate values`_). Output
  ``yq`` is the correlation ``c(tau)`` at lag ``tau = n + 256*q``. The peak
  picker takes lags ``n`` and ``n + 256``, and lag ``512 + n`` for ``n`` < 8.

Replica oscillator and taper
----------------------------

Replica ``r`` is described by its table entry (eight words, listed in
*Chirp-tag correlation detector interface*, section Registers). Bin ``k`` has
the signed bin number ``f = k`` for ``k`` < 512 and ``f = k - 1024`` otherwise.
The oscillator runs four phase tracks, one for each input of a product-pass
butterfly. Track ``q`` covers bins ``k + 256*q`` and starts at
``f_q`` = 0, 256, -512 and -256 for ``q`` = 0 to 3, stepping up by one bin a
butterfly.

The phase of bin ``f`` is ``phi(f) = a*f^2 + b*f`` (32 bits, in turns times
2^32), where ``a`` is entry word 0 and ``b`` entry word 1. Each track computes
it with a second-order accumulator::

   phi = a*f_q^2 + b*f_q          (shifts, since |f_q| is 0 or a power of two)
   d   = a*(2*f_q + 1) + b
   each bin:  phi += d,  d += 2*a

The sine index is ``phi[31:22]`` (truncated), and the raw replica is
``cos16(phi[31:22]) + j*sin16(phi[31:22])``.

The taper is a raised cosine over the band edges ``lo`` and ``hi`` (signed
bins, entry word 4). Outside ``[lo, hi]`` the taper is 0. Inside it,
``d = min(f - lo, hi - f)``, and the taper is 32767 for ``d`` >= 32 and
otherwise ``TAPER[d]`` from a 32-entry table::

   TAPER[d] = rha(32767 * 0.5 * (1 - cos(pi * (d + 0.5) / 32)))

The real scale stage in the lane gives the replica spectrum::

   H(f) = ( rnd(taper * cos16(phi[31:22]), 15), rnd(taper * sin16(phi[31:22]), 15) )

For the canceller the oscillator runs in time mode on entry words 2
(``alpha``), 3 (``beta``) and 7 (``PHASE``, 10 bits), without taper, for
``n`` = 0 to ``L - 1``::

   theta = PHASE * 2^22,  d = alpha + beta
   each sample:  g(n) = cos16(theta[31:22]) + j*sin16(theta[31:22])
                 theta += d,  d += 2*alpha

so that ``theta(n) = PHASE*2^22 + alpha*n^2 + beta*n``. The sine index of
sample ``n`` is ``PHASE`` plus the index that ``alpha`` and ``beta`` give,
modulo 1,024, and ``PHASE`` turns the whole regenerated chirp by
``PHASE``/1,024 of a turn. Section `Scales and programmed constants`_ derives
``PHASE``.

Segment energy and peak
-----------------------

For each of the eight ring segments the writer keeps the energy ``E_s``, the
sum of ``I^2 + Q^2`` over the segment's 256 samples (40 bits, unsigned,
exact), and the peak ``M_s``, the largest ``|x|`` (16 bits). Both restart when
the writer writes the first sample of the segment. The window energy ``E_w``
is the sum of the four window segments' ``E_s`` (42 bits), and the window peak
is the largest of their ``M_s``.

The writer squares I and Q of a sample one after the other with one squarer,
and adds the segment's new energy four cycles after it takes the sample. It
sums ``E_w`` one segment a cycle through the same segment adder, pausing in
the cycle in which a sample update needs the adder. The canceller's energy
updates have an add and subtract path of their own into ``E_s``, and an
update that meets a sample update of the same segment in one cycle is added on
top of it. ``E_w`` therefore equals
the sum of the window segments at most 11 cycles after the window or one of
its segments last changed. The picker reloads the threshold from ``E_w`` for
31 cycles after the start of each search and of the re-search, so it always
uses the settled sum. The window peak is formed without delay, because the
engine takes it at the start of the forward transform.

Floats and scores
-----------------

Scores and the threshold are floats of a 16-bit mantissa and a signed
exponent, with the value ``mant * 2^(exp - 15)``. A float whose mantissa is 0
is zero, whatever its exponent.

* ``flt(v)`` of an unsigned integer ``v``: zero for ``v`` = 0, otherwise
  ``x = bitlen(v) - 1``, ``exp = x`` and ``mant = floor(v * 2^(15 - x))``,
  which has bit 15 set.
* Product of two floats: ``p = mant1 * mant2`` (32 bits). If ``p[31]`` is set,
  ``mant = p[31:16]`` and ``exp = exp1 + exp2 + 1``, otherwise
  ``mant = p[30:15]`` and ``exp = exp1 + exp2``.
* Comparison: the picker compares the 26-bit keys ``{exp + 512, mant}``, in
  which ``exp + 512`` is a 10-bit field, and gives zero the key 0. Zero is
  therefore less than every other float, and two non-zero floats compare by
  exponent and then by mantissa. Scores and thresholds stay within exponents
  -128 to 413, so the field never wraps.

The score of lag ``tau`` of replica ``r`` is::

   Score(r, tau) = flt(I^2 + Q^2) * R_r,  with its exponent increased by 2*e

where ``I`` and ``Q`` are the components of ``c(tau)`` and ``R_r`` is the
reciprocal in entry word 6 (mantissa in bits 15 to 0, signed exponent in bits
23 to 16). The threshold of a window is ``T = flt(E_w) * THRESH``, with
``THRESH`` in the same format.

Scales and programmed constants
-------------------------------

The arithmetic above fixes every bit. To choose the values that you program,
you need these scales:

* Correlation: ``c(tau) * 2^e`` approximates
  ``sum over k of X(k) * H(k) * exp(+j*2*pi*k*tau/1024) / 2^15``, where
  ``X(k)`` is the unscaled transform of the window and ``H(k)`` the integer
  replica spectrum above.
* Reciprocal: ``R_r = mant * 2^(exp - 15)`` scales the squared correlation of
  replica ``r`` so that scores of different replicas compare. The canceller
  uses the same value to turn a complex peak into the amplitude of the
  regenerated chirp (section `Cancellation`_).
* Start phase: ``PHASE`` of replica ``r`` turns the regenerated chirp so that
  it lines up with the complex peak.
* Threshold: ``THRESH = mant * 2^(exp - 15)`` sets the detection level
  relative to the window energy ``E_w``.

The matched gain of a replica is its correlation with its own regenerated
chirp::

   M = sum over k of G(k) * H(k)

where ``G(k)`` is the 1,024-point transform of ``g(n)``, zero from ``n`` =
``L`` on. A chirp ``A * g(n - tau) / 32767`` in the window, of complex
amplitude ``A``, gives ``c(tau) * 2^e`` of about ``A * M / 2^30``, and the
canceller subtracts ``c(tau) * 2^e * R_r * g(n) / 2^15`` at window position
``tau + n``. It therefore removes the chirp when ``M * R_r`` is 2^30, with
``M`` real and positive.

The replica phase ``phi(f)`` has no constant term. By stationary phase the
spectrum of a chirp ``exp(j*2*pi*(alpha*n^2 + beta*n))``, with ``alpha`` and
``beta`` in turns (words 2 and 3 divided by 2^32), carries the constant phase
``psi = -beta^2/(4*alpha) + 1/8`` turns for ``alpha`` > 0 and
``psi = -beta^2/(4*alpha) - 1/8`` turns for ``alpha`` < 0. With ``PHASE`` at 0
the gain ``M_0`` therefore points at about ``psi``, and a canceller with a
real gain would leave ``4*sin^2(pi*psi)`` of the chirp's energy, up to four
times that energy. ``PHASE`` turns the chirp back by the angle of ``M_0``, and
the reciprocal is taken from the magnitude of the gain ``M_P`` with ``PHASE``
applied::

   PHASE = round(-1024 * arg(M_0) / (2*pi)) mod 1024,   arg in (-pi, pi]
   R_r   = 2^30 / |M_P|

``R_r`` is rounded to the float format of word 6. ``M_P`` is then real and
positive within half a step of ``PHASE`` (0.18 degree), for any ``alpha`` and
``beta``. ``PHASE`` can also be computed in
closed form, with ``s`` the sign of ``alpha``::

   PHASE = round(1024 * (beta^2/(4*alpha) - s/8) + 1 + 0.85*s) mod 1024

The first term is ``-1024 * psi``. The two sine lookups each truncate their
index, which turns ``M_0`` back by one step in all, and the ends of the chirp
turn it against the sweep by -0.3 to 1.4 steps, depending on where the band
edges lie against the sweep, of which the closed form takes 0.85. The closed
form gives the value from the gain or one step from it. One step leaves ``4*sin^2(pi/1024)``, 3.8e-5, of the
chirp's energy after cancellation.

The value of ``THRESH`` for a given detection ratio is derived from these
scales with the reference model.


Peak picking
============

The peak picker takes the lags of each inverse with their scores. Replica
``r`` has slope 0 (up) for ``r`` < 6 and 1 (down) otherwise, and dilation
``r mod 6``.

Peaks
-----

Lag ``tau`` of an inverse (0 to 519, of which 512 to 519 are guard lags) is a
peak when ``Score(tau) > T``, ``Score(tau) >= Score(tau - 1)`` and
``Score(tau) > Score(tau + 1)``. ``Score(-1)`` and ``Score(520)`` are zero.

Peaks are taken in a fixed order, because the candidate list depends on it.
The inverses are taken in turn (``r`` = 0 to 11). Within an inverse a peak is
decided in the cycle in which its right neighbour arrives, so the peaks of
butterfly ``n`` are taken in the order lag ``n``, lag ``256 + n`` and lag
``512 + n``. Lags 256 and 512 need their left neighbours 255 and 511, which
arrive with the last butterfly, so they are taken after all others, lag 256
first. The order key is therefore:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - lag ``tau``
     - order key
   * - 0 to 255
     - ``(tau, 0)``
   * - 257 to 511
     - ``(tau - 256, 1)``
   * - 513 to 519
     - ``(tau - 512, 2)``
   * - 256
     - ``(256, 1)``
   * - 512
     - ``(256, 2)``

For example, the first peaks of an inverse are taken in the order 0, 1, 257,
513, 2, and the last in the order 255, 511, 256, 512.

Guards
------

Two entries are within guard of each other when they have the same slope and
their lags differ by at most ``G = 8 + 4*|d1 - d2|``, where ``d1`` and ``d2``
are their dilations. Entries of different slopes never guard each other. The
widening with the dilation step covers the sidelobes that a strong chirp
produces at the neighbouring dilations.

The candidate list holds at most four entries, each with its replica, lag,
score, complex value ``c(tau)`` and exponent ``e``, in list order. A new
entry is appended at the end of the list. When entries are removed, the
remaining ones close up and keep their order. A replacing entry takes the
place of the entry that it replaces. The canceller takes the candidates in
list order.

Besides the list the picker holds guard entries. A guard entry is never
reported, takes no place in the list and suppresses a peak whatever the
scores. The guard entries are:

* during the re-search, the candidates of the first search, so that the
  residue of a cancelled chirp is not reported again,
* during both searches, the carried guards of the previous block (below).

A new peak ``p`` is handled in four steps:

#. If a guard entry within guard of ``p`` exists, ``p`` is dropped.
#. If a list entry within guard of ``p`` has a score of at least ``p``'s
   score, ``p`` is dropped.
#. Every list entry within guard of ``p`` is removed. These entries are weaker
   than ``p``.
#. If the list has fewer than four entries, ``p`` is appended. Otherwise, if
   ``p``'s score is greater than the weakest entry's, ``p`` replaces the
   weakest entry, taking the last in list order among equal weakest scores.
   Otherwise ``p`` is dropped.

After the twelve inverses the entries with ``tau`` >= 512 are discarded, and
the rest are the candidates of the search. The guard lags 512 to 519 thus
take part in the comparison only. A chirp whose peak lies just past the last
valid lag suppresses its own shoulder at lag 511 and is left to the next
block, where it lies 512 lags earlier.

Carried guards
--------------

After both searches of a block, every reported candidate of either search with
``tau`` >= 484 (512 minus the largest guard of 28) is kept with its replica as
a guard at lag ``tau - 512`` for both searches of the next block. This keeps a
chirp near the end of the valid lags, including one found only by the
re-search, from being reported again by the next block.

The carried guards are cleared:

* in every cycle in which no search runs and ``CTRL.enable`` is 0,
* at the end of a search during which a block was skipped, because the next
  search is then not made on the next block,
* at a core reset.

A search that starts after the detector was disabled while idle therefore
never sees guards from before. If you clear and set ``CTRL.enable`` while a
search runs, the guards of that search are kept, because no block has been
missed.


Candidate values
----------------

The picker's pipeline carries each lag's score key, replica and lag, but not
its complex value. After each inverse of the first search, once its pipeline
has drained, the picker reads the value ``c(tau)`` of every list entry that
this inverse added and that is still in the list with ``tau`` < 512. It reads
one entry a cycle on port 1 of the transform banks, at transform address
``tau`` in the working array, where pass 4 left it, and stores the value with
the inverse's exponent ``e`` in the entry. Only then does it report the
inverse done, so the next inverse cannot overwrite the working array first.
An inverse that added ``k`` such entries takes ``k + 4`` more cycles, and one
that added none takes no more. The re-search needs no values, because its
candidates are only handed over. The read-back therefore adds at most 12 x 8
= 96 cycles to a search with its re-search.

Cancellation
============

After the first search the canceller takes each candidate in list order. For
a candidate of replica ``r`` at lag ``tau`` with value ``I + jQ`` and exponent
``e``, and ``R = R_r``::

   G   = (I + jQ) * R.mant           (two products, each 32 bits)
   k   = max(0, bitlen(max(|G.re|, |G.im|)) - 15)
   G16 = rnd(G, k)                   (each component, 17 bits)
   sh  = 30 - e - R.exp - k

``G16`` is not saturated. The rounding can give +32768, so each component
lies in -32768 to 32768 and is held in 17 bits.

The canceller changes ``count = min(L, 1024 - tau)`` samples, where ``L`` is
the length in entry word 5, so that it stops at the end of the window. A
candidate with ``L`` = 0 is skipped. For ``n`` = 0 to ``count - 1`` and window
position ``w = tau + n``::

   prod = G16 * g(n)                 (complex product, exact)
   sub  = rnd(prod, sh)              if sh > 0
          sat32(prod << -sh)         otherwise
   x(w) = sat16(x(w) - sub)          (each component)

Each component of ``prod`` is within 2^31, so the product and the rounded
shift are exact, and only a left shift can saturate. ``sat32`` clamps to
[-2^31, 2^31 - 1].

``g(n)`` is the replica oscillator's time-mode output for replica ``r``,
which starts at the entry's ``PHASE`` (section `Replica oscillator and
taper`_). ``sub`` is then ``c(tau) * 2^e * R_r * g(n) / 2^15`` to within
the rounding, and with ``PHASE`` and ``R_r`` derived as in section `Scales and
programmed constants`_ it matches the received chirp, whatever the chirp's
constant phase.

The canceller reads the sample on port 1 of its buffer bank and writes the
result on port 0, one sample a cycle, waiting a cycle whenever the writer has
port 0. For every sample that it changes it updates the segment's energy
(``E_s`` minus the old word's ``I^2 + Q^2`` plus the new word's, using the
peak picker's squarers, which are idle then) and peak
(``M_s = max(M_s, |new|)``). The re-search and the next block's search see
the cancelled samples and the updated energy.


ID decoding
===========

The decoder receives the detections of a block after its re-search, in
increasing lag order, each with its time ``t = T_start + tau``, slope and
dilation. It has four tracks, each with an active flag, a dilation, the times
``first_t`` and ``last_t``, a count and a 16-bit code. ``INTERVAL``, ``TOL``
and ``N`` come from ``DEC_INTERVAL`` and ``DEC_CFG``. ``N`` is the count field,
taken as 16 when it lies outside 4 to 16. Time differences ``t - last_t`` are
taken modulo 2^32 as unsigned numbers, so they stay correct when the sample
time wraps.

For each detection:

#. Every active track with ``t - last_t > INTERVAL + TOL`` is freed.
#. The lowest-numbered active track with ``|dil - track.dil| <= 1`` and
   ``|t - last_t - INTERVAL| <= TOL`` takes the detection:
   ``code = {code[14:0], slope}``, the count increments and ``last_t = t``.
#. Otherwise the lowest free track starts with this detection's dilation,
   ``first_t = last_t = t``, count 1 and ``code = slope``. When no track is
   free the detection is not tracked.

When a track's count becomes equal to ``N``, the lowest-numbered valid ID
table entry whose ``code[N-1:0]`` equals the track's ``code[N-1:0]`` gives an
ID record. When no entry matches, ``DEC_FAIL`` counts the failure. The track
is freed in both cases. Every track is also freed when ``DEC_CFG`` or
``DEC_INTERVAL`` is written, so the chirps that follow a change of the
settings start new tracks, and a count never passes ``N``.

When ``CTRL.single`` is 1, every detection gives a detection record, ahead of
any ID record that it completes. This includes a detection that no track
takes.


Records
=======

Records are 64 bits wide. Bits 63 and 62 give the kind, and the values 00 and
11 are never sent.

.. list-table:: Detection record
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - content
   * - 63:62
     - kind
     - 01
   * - 61
     - re-search
     - 1 when the re-search found the candidate
   * - 60
     - slope
     - 0 up, 1 down
   * - 59:57
     - dilation
     - 0 to 5
   * - 56:55
     - reserved
     - 0
   * - 54:48
     - score exponent
     - low 7 bits of the signed score exponent
   * - 47:32
     - score mantissa
     - 16 bits
   * - 31:0
     - time
     - ``t = T_start + tau``

.. list-table:: ID record
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - content
   * - 63:62
     - kind
     - 10
   * - 61:58
     - ID
     - index of the matching ID table entry, 0 to 15
   * - 57:53
     - count
     - ``N``, 4 to 16
   * - 52:50
     - dilation
     - the track's dilation
   * - 49:48
     - reserved
     - 0
   * - 47:32
     - code
     - the track's code, right aligned in ``N`` bits, 0 above bit ``N - 1``
   * - 31:0
     - time
     - ``first_t`` of the track

The detection FIFO holds eight records. A record that arrives in a cycle that
starts with eight records held is dropped, counted in ``DROPPED`` and flagged
in ``STATUS.lost``, even if a record leaves the FIFO in that cycle.


Registers
=========

The register file lives in ``clk_core`` and is reached over APB through the
bridge. The map, the fields and the reset values are in *Chirp-tag correlation
detector interface*, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - address
     - name
     - use
   * - 0x000
     - CTRL
     - enable, single detection records
   * - 0x004
     - STATUS
     - busy, ring primed, records lost
   * - 0x008
     - THRESH
     - detection threshold
   * - 0x00C, 0x010
     - DEC_INTERVAL, DEC_CFG
     - decoder interval, count and tolerance
   * - 0x014 to 0x028
     - SKIPPED, DROPPED, DEC_FAIL, SEARCH_CYCLES, TRANSFORM_CYCLES, BLOCKS
     - counters and measured cycles
   * - 0x100 to 0x27C
     - REPLICA
     - twelve replica entries of eight words
   * - 0x400 to 0x43C
     - IDTAB
     - sixteen ID codes

``THRESH``, ``DEC_INTERVAL``, ``DEC_CFG``, ``REPLICA`` and ``IDTAB`` are
locked while ``CTRL.enable`` or ``STATUS.busy`` is 1. A search, its
cancellation and its re-search thus always use one table, also when you clear
the enable during the search.

Event counters
--------------

``SKIPPED``, ``DROPPED`` and ``DEC_FAIL`` are 16-bit counters in
``clk_core``. Each adds one in every core cycle in which its event occurs and
stops at 65,535. The core reset clears them, and a write of any value clears
one of them, so that monitoring software can restart the counts without a
core reset. A core reset would also clear every ``IDTAB`` valid bit and the
ring's priming, and the receiver would lose about 1.6 ms of samples.

The register file executes the write in one core cycle, in the same cycle as a
write to any other register. In that cycle the counter's next value is 0,
whatever its event does, so an event in the cycle of the clear is not counted.
The clear is not locked, because a counter holds no setting that a search
reads. The outcomes where a clear meets an event, saturation or a reset are
listed in *Chirp-tag correlation detector interface*, section Where requests
meet.

Lost-record flag
----------------

``STATUS.lost`` lets software that polls ``STATUS`` for ``busy`` see in the
same read whether records were dropped at the full detection FIFO since it
last cleared the flag. ``DROPPED`` cannot show that alone, because it is a
separate register that a write clears and that saturates. The flag is set in
every core cycle with a drop (``drop_inc``), whether ``DROPPED`` counts it,
holds 65,535 or is cleared in that cycle. A write to ``STATUS`` with bit 2 at
1 clears the flag, a write with bit 2 at 0 leaves it, and a write to
``DROPPED`` leaves it too. The core reset clears it.

The flag is one register, ``lost_q``, clocked through a gate of its own
(``u_lost_gate``). The gate is enabled by a drop or by a clearing write, and
``lost_q`` then loads ``drop_inc``. A drop in the cycle of a clearing write
therefore leaves the flag set, the reverse of a counter clear, so no drop goes
unseen. The core reset clears ``lost_q`` asynchronously. Like the counter
clears, the clearing write is not locked.


Clocks and resets
=================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - clock
     - functional
     - shift
     - logic
   * - ``clk_core``
     - 12.8 ns (78.125 MHz)
     - 50 ns
     - detector, register file and pass-through
   * - ``clk_smp``
     - 100 ns (10 MHz)
     - 50 ns
     - sample port and write side of the sample FIFO
   * - ``clk_apb``
     - 40 ns (25 MHz)
     - 50 ns
     - APB side of the bridge

The three clocks are asynchronous in both modes. Every crossing goes through
``ctd_sync`` or the Gray-coded sample FIFO. Register banks that hold values
(engine pipeline when idle, replica oscillator, peak picker, canceller,
register file words, FIFO words) are clocked through ``ctd_clock_gate``.

Each SRAM bank gates its macro's two clock pins and its own registers. The
clock of port 1 passes ``u_clk1_gate``, enabled by the registered read select
``rd_en_q``, so the read port sees a rising edge only in a cycle in which it
samples an active chip select. The clock of port 0 passes ``u_clk0_gate``,
enabled by the registered write select ``wr_en_q`` and by ``wr_en_qq``, the
same select one cycle later. The write port therefore also takes one idle
edge after the last write of a burst. The macro registers its chip select
only at a rising edge, so a write port stopped right after a write would
stay selected, and the testbench's SRAM model then takes a later read of the
same word on port 1 as a collision and returns unknown data. The registers
beside the macro stand in three gated groups:

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - registers
     - gate, enable
     - loads
   * - ``wr_addr_q``, ``wr_data_q``
     - ``u_wr_group_gate``, ``wr_en``
     - with each new write
   * - ``rd_addr_q``
     - ``u_rd_addr_gate``, ``rd_en``
     - with each new read
   * - ``rd_data`` (32 bits)
     - ``u_rd_data_gate``, ``rd_en_qq``
     - at the edge after each macro read, and holds the last word read
       otherwise

``wr_en_qq`` and ``rd_en_qq`` are reset flops. A core reset in the middle of
a write burst clears ``wr_en_qq`` before the closing edge, and the model's
write port then stays selected until the next write to that bank. The bench
passes through it (``make gate-assertions`` counts such ports). Load
enables were not used, because they map to ``sedfxtp_1`` scan flops with an
enable, about 10 µm² more a bit (6,600 µm² for the 656 bits of the eight
banks), and would still clock every flop. The gates take ``scan_en`` on their
test enable like every other gate. In shift the macro clocks therefore run,
while the chip selects stay off and the arrays are not touched. The gates
change nothing at the block's ports, and every unit's transactions stay equal
to those of release 1.2.

Resets
------

``rst_core_n``, ``rst_smp_n`` and ``rst_apb_n`` are asserted low. Each one is
asserted asynchronously and released through a two-stage ``ctd_reset_sync`` in
its own domain. A reset reaches another domain only as a reset status that
passes a two-stage ``ctd_sync`` on that domain's clock, and it acts there
synchronously. The request and acknowledge toggles of the APB bridge and the
Gray pointers of the sample FIFO pass three-stage synchronizers, one stage
more than the reset status. A receiving side therefore sees a reset no later
than any toggle or pointer change that the reset causes, and it sees the
release no later than the first toggle or pointer change after it.

Control registers are reset. Datapath and storage registers, the ring and the
transform banks are not.

A reset of one domain alone has these effects.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - its own domain
     - other domains
   * - ``rst_core_n``
     - The search is abandoned. ``CTRL``, ``THRESH``, ``DEC_INTERVAL``,
       ``DEC_CFG``, ``STATUS``, the counters and the ``IDTAB`` valid bits are
       cleared. Picker lists, carried guards
       and decoder tracks are emptied, the detection FIFO is emptied and
       ``det_valid`` is 0. The writer restarts at ring index 0 and sample time
       0, and no search starts until 1,024 samples have been written.
       ``REPLICA`` and the ``IDTAB`` codes are not reset.
     - The sample FIFO's write side empties when it sees the core in reset
       and drops samples until it sees the core out of reset. The bridge ends
       a waiting access with ``apb_pslverr``, unless the core had answered it
       before the reset, and answers every access with ``apb_pslverr`` until
       it sees the core out of reset.
   * - ``rst_smp_n``
     - The write side of the sample FIFO empties. Samples are dropped.
     - The read side empties when it sees the write side in reset and ignores
       the write pointer until it sees the write side out of reset. Samples in
       the FIFO are lost, and later sample times lag by their number. No
       sample is written out of order and block boundaries stay at multiples
       of 512 written samples. The search goes on.
   * - ``rst_apb_n``
     - The bridge is reset and ``apb_pready`` is 0. An access in flight is
       abandoned.
     - The register file holds its toggle at 0 while it sees the bridge in
       reset. An abandoned access has taken effect once, if the register file
       had received it, or not at all. It never takes effect after the
       release. Detection goes on.

The pass-through has no reset and runs on through every reset.

Minimum reset length
--------------------

A reset must last until every other domain has seen it and cleared what it
holds of the crossing (toggles, FIFO pointers). The receiving domain takes up
to one cycle to capture the reset status, two cycles to pass the synchronizer
and one cycle to act, four cycles of its own clock in all.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - reset
     - must be seen in
     - slowest receiver
     - time needed
   * - ``rst_core_n``
     - ``clk_smp`` (FIFO write side), ``clk_apb`` (bridge)
     - ``clk_smp``
     - 4 x 100 ns = 400 ns
   * - ``rst_smp_n``
     - ``clk_core`` (FIFO read side)
     - ``clk_core``
     - 4 x 12.8 ns = 51.2 ns
   * - ``rst_apb_n``
     - ``clk_core`` (register file)
     - ``clk_core``
     - 4 x 12.8 ns = 51.2 ns

Each of the three resets must stay asserted for at least 600 ns, which is the
longest need (400 ns) with two ``clk_smp`` cycles of margin. One figure for all
three lets the chip use one reset timer. You must keep all three clocks running
while a reset is asserted. The resets may be asserted and released in any order
and in any combination.

What each reset sets
--------------------

Every reset acts as a level. While it is asserted, each register that it
resets holds its reset value, whether or not the register's clock runs, and
this includes registers behind clock gates that stay closed through the
reset. A reset that is asserted from power-up therefore sets the same state
as one asserted later. The registers that each reset sets are listed below
by unit, and every register not listed powers up with an unknown value.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - unit
     - registers set to 0
   * - ``rst_core_n``
     - synchronizer
     - ``u_rst_core`` stages (the core's internal reset)
   * -
     - sample FIFO, read side
     - read pointer (binary and Gray), write-side status and pointer
       synchronizers
   * -
     - writer
     - sample count (ring index and sample time), ``primed``, block count,
       block-done pulse, pipeline valid bits, window-sum sweep state, update
       valid bit
   * -
     - sequencer
     - state, replica index, search pass, window segment and time, start
       pulses, the engine's and picker's done flags, skip pulse and flag,
       carry-clear pulse, search and transform counts, ``SEARCH_CYCLES`` and
       ``TRANSFORM_CYCLES`` values and their valid pulse
   * -
     - engine and address generator
     - busy, done pulse, state, pass, phases, counters, tag pipeline,
       oscillator control, chirp stream flags, read and write enables, lag
       valid bits, and the block floating point peaks, shifts and exponents
   * -
     - peak picker
     - list valid bits and positions, valid bits and positions of the
       first-search copies, pair ranks, carried guard valid bits, score and
       event pipeline valid bits, threshold flags, threshold refresh count,
       re-search flag, read-back, drain, done and hand-over state
   * -
     - canceller
     - state, candidate index and count, tail count, replica select, done and
       chirp-start pulses, issue, write and outstanding counts, pipeline valid
       bits, energy update valid bit
   * -
     - word queues of the picker, canceller and detection FIFO
     - read and write pointers and counts
   * -
     - ID decoder
     - state, track active bits, track index, match and complete flags,
       selected track, table entry, ID index, record valid and failure pulse
   * -
     - detection FIFO
     - ``det_valid`` and drop pulse
   * -
     - register file
     - ``CTRL``, ``THRESH``, ``DEC_INTERVAL``, ``DEC_CFG``, ``STATUS.lost``,
       ``SKIPPED``, ``DROPPED``, ``DEC_FAIL``, ``SEARCH_CYCLES``,
       ``TRANSFORM_CYCLES``, the ``IDTAB`` valid bits, the request and APB
       reset status synchronizers and ``ack_q``
   * -
     - SRAM banks
     - the registered read and write enables
   * - ``rst_smp_n``
     - synchronizer and sample FIFO, write side
     - ``u_rst_smp`` stages, write pointer (binary and Gray), read-side
       status and pointer synchronizers
   * - ``rst_apb_n``
     - synchronizer and APB bridge
     - ``u_rst_apb`` stages, core reset status and acknowledge
       synchronizers, request toggle, waiting state, ``apb_pready``,
       ``apb_pslverr`` and the read data register

The ring, the transform banks, the sample FIFO's words, the window segment
sums, the ``REPLICA`` words (``PHASE`` among them) and ``IDTAB`` codes, the contents of the decoder's
tracks, the pass-through ranks and every other datapath register are not
reset. The design never reads a ring or transform bank word that it has not
written since the core reset.

The register file's response to the last access (``rsp_err`` and
``rsp_rdata``) is not reset either. The bridge can take it after a core reset
that follows the acknowledge, and an access that the core refused then still
ends with ``apb_pslverr``. The bridge takes the response only after the
register file has executed an access, so it never reads an unknown value.

Start-up
--------

Assert all three resets from power-up until every clock runs, and hold each
for at least 600 ns of running clocks. After the core reset is released, the
block writes samples from ring index 0 and sample time 0. ``STATUS.primed``
rises once 1,024 samples have been written, and the first search starts at
that block completion, the second, if ``CTRL.enable`` is 1.

A two-state simulation that starts from random register values must give
each internal reset a falling edge, because a simulator applies an
asynchronous reset at its edge where the cells take it as a level. Hold
``test_mode`` at 1, which passes each reset pin straight through its
synchronizer, take the three resets high and then low with no clock edge in
between, and return ``test_mode`` to 0 before the first clock edge. Without
this, a start in which a synchronizer's output begins low leaves registers
behind closed clock gates at their start values (run record "Power-up state
fault").


Floorplan
=========

Outline
-------

The outline was fixed at RTL freeze from the placed design. That design held
0.819 mm² of standard cells and taps, with scan flops and the clock tree, and
the eight macros take 8 x 683.1 x 416.54 µm = 2.276 mm². At 45% utilization
the core needs (0.819 + 2.276) / 0.45 = 6.88 mm². The plan's outline of 3,077
by 2,053 µm had been drawn from an estimate of 0.62 mm² of cells and would
have been 49.3% full, so the freeze outline keeps the plan's two macro rows
and widens the spaces between them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - space
     - plan
     - freeze outline
   * - gap between macros
     - 85 µm
     - 125 µm
   * - gap at each end of a row
     - 45 µm
     - 55 µm
   * - outer channel
     - 130 µm
     - 150 µm
   * - middle band
     - 960 µm
     - 1,030 µm

The die is 3,218.16 by 2,165.12 µm (6.97 mm², 1.49 : 1), long side west to
east. The placed utilization was 44.7% at RTL freeze with 2 lanes (run record
"RTL freeze and the outline"). The three-lane RTL with the replica phase
registers and the spare cells keeps the outline and stays within 45%
(section `Cells and area`_).

Macros and channels
-------------------

Each macro has pins on all four edges and blocks met1 to met4, so it needs
routing on all four sides and no signal crosses it. The macros stand in two
rows of four along the long side:

* The north row holds B0 to B3 from west to east, mirrored about the x axis,
  so that their read data faces south.
* The south row holds X0 to X3 from west to east, unmirrored, so that their
  read data faces north.

Across, the four macros and their gaps take
55 + 4 x 683.1 + 3 x 125 + 55 = 3,217.4 µm. The floorplan script rounds the
gaps up to whole sites (55.2 and 125.12 µm), which gives 3,218.16 µm. Up, the
two rows, two outer channels of 150 µm and a middle band of 1,030 µm take
2 x 416.54 + 2 x 150 + 1,030 = 2,163.08 µm, which whole rows of 2.72 µm round
up to 2,165.12 µm.

The read data of both rows opens onto the middle band. The engine sits at the
centre of the band, the sample FIFO and the writer at its west end, and the
peak picker, canceller, oscillator and register file around the engine. The
write data and most of the read address open onto the outer channels, which
those buses reach through the vertical gaps. Each gap carries the west-edge
pins of the macro to its east and the east-edge pins of the macro to its west,
about 100 wires. A 125 µm gap has about 270 met2 and 135 met4 vertical
tracks. The APB bridge and the detection FIFO sit in the north channel beside
their pins.

The macro pins, in the unmirrored orientation, are these. Each bus is
registered beside the macro on the side where its pins are. The macro's
Liberty limits the address and mask pins to a 0.04 ns transition, which no
cell of the kit can drive at the slow corner. These pins are therefore held
to the 0.6 ns transition limit of the constraints, like every other pin, and
the sign-off configuration lists them with that reason.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - pins
   * - south (met4)
     - ``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``, ``addr1[8:7]``
   * - west (met3)
     - ``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``
   * - north (met4)
     - ``dout1``, ``addr1[1:0]``, ``clk1``
   * - east (met3)
     - ``addr1[6:2]`` near the south end, ``csb1`` near the north end

Pass-through
------------

The pass-through runs as one corridor at mid-height of the middle band.
``pt_in[i]`` and ``pt_out[i]`` stand at the same height. Rank 1 stands 20 µm
inside the west edge and rank 2 20 µm inside the east edge, each bit in the
row of its pins, placed before global placement and held there. The input
and output segments are therefore a few tens of micrometres long and the
middle segment crosses the block. Section `Pass-through segments`_ derives
these positions from the segment budgets.

Pins
----

Each interface has its pins on the edge nearest the units that serve it: the
sample port and ``pt_in`` on the west edge, ``pt_out`` on the east edge, and
APB, detection, clock, reset and test pins on the north edge. The south edge
has none. The pin list with layers and positions is in *Chirp-tag correlation
detector interface*, section Pins.


Clocking
========

``clk_core`` enters at the north centre. A placed trunk of ``clkbuf_8`` runs
down the centre gap and along the middle of the band on met3 and met4, with
taps in the band and in both outer channels. Its wires have double spacing
and the default width. A trunk of double width read 3.526 ns of mean
insertion delay once extracted, over the cap, because of the added
capacitance (run record "First route and the clock tree").

The band is cut into 8 columns and 3 rows that hold equal numbers of sinks,
with a tap for each, so that every band tap serves about 425 sinks (414 to 435
in the release 1.7 layout, ``make cts``). Each group of port registers has a
tap of its own on a split of its own: rank 1, rank 2, and the 75 detection
port registers that drive ``det_*`` or take ``det_ready``. Under each tap the
tree builder makes a local tree for balance alone, because a timing-driven
build padded whole taps by up to 1 ns. A tap whose tree still comes 0.2 ns or
more after the mean has the first level of its tree taken out, and a tap that
is still that late then loses its second level too. The second step is there
for a tap with a fourth level, such as one over the register file's phase
registers, which can stay about 0.5 ns late with its first level out and leave
the scan reorder no hop within its skew limit (run record "Release 1.7
layout"). Either level comes out only while the placement estimate keeps the
edge at the tap's ``clkbuf_8`` under 0.5 ns. The tap then drives the next
level's buffers across its whole area, and its routed edge must stay within
the 0.6 ns slew limit. In the release 1.7 layout nine taps lose their first
level and none its second. ``tap_band_7_0`` and ``tap_west_south`` keep their
second level, because by the estimate their taps would drive it at 0.605 and
0.674 ns (``make cts``). Taps that come out early are then held back towards
the mean with ``clkbuf_2`` delay cells in front of the tap buffer, and the
port taps are aimed at the mean itself. The trunk and delay nets are named
apart from their cells (``clock_trunk_net_*``, ``clock_delay_net_*``), because
a netlist reader refuses a wire and a cell of one name.

Each SRAM clock pin is driven by a clock gate of its own (section `Clocks`_),
which the tree builder hangs under a band tap like any other sink. The tree
script then finds the 16 gates whose outputs drive a macro pin and moves each
gate's clock pin up to the net that feeds its leaf buffer, so that the gate
replaces that buffer and every macro pin has a leaf of its own. A gate that
comes early gets delay cells in front of it instead. No clock pin, in this
move or any later one, climbs onto a tap's own net from more than 400 µm away,
because a branch that long straight from the tap's ``clkbuf_8`` takes its edge
over the 0.6 ns slew limit. In the release 1.7 layout this keeps the write
clock gate of B0 one level below its tap. The macro pins are brought near the
aim of the port taps, and each must arrive by 3.45 ns at ss after the first
tree build (the lines ``SRAM pin`` of the tree log). Section `Clock
insertion`_ gives the reason. Next, each copy of the read-data gate gets delay
cells, or moves up the tree, until its registers come no earlier than their
read pin (``clk1``) and at most 0.25 ns after it by the placement estimate
(section `SRAM read path`_).

Placement estimates left the read pins' lags up to 0.2 ns off the extracted
ones, so the route stage aligns the capture groups once more on the global
routes, within 0.02 to 0.30 ns of their read pin. After detailed routing the
layout is extracted at ss with the hand-off's rules, and a clock ECO
(``flow/clock_eco.tcl``) moves up the tree any port register or SRAM pin later
than 3.42 ns, and gives a delay cell to any capture group that comes within
0.015 ns of its read pin or moves up one that lags it by more than 0.42 ns. A
register behind a clock gate is not moved, because above the gate it would be
clocked ungated. The same stage upsizes the driver of every net that the
extracted routes take over the 0.6 ns slew limit to the next size in the
repair list, because the route stage's repair keeps only a 10% margin on the
global routes. Every other cell is held in place, and only the touched nets
are routed again. In the release 1.7 layout the ECO gives one capture group
of B1 a delay cell and upsizes one ``o21ai_0`` to ``o21ai_1``. The ``clk0``
pin of B0, at 3.426 ns, has no level left to move up to and stays
(``make final``).

Each clock gate is copied for every compact group of at most 10 of its flops,
which gives 2,832 copies of 217 gates in the release 1.7 layout (``make
cts``). A copy is placed near its flops and drives them directly, because
even the largest gate cell cannot drive a larger group within the 150 ps
clock slew limit at the typical corner. ``clk_smp`` and ``clk_apb`` get small
trees beside their pins.

The insertion delay must stay within 3.5 ns at the slow corner at the
pass-through ranks, because they time against the neighbours' flops. The cap
is judged at the port registers, the pass-through ranks among them, and at
the macro clock pins, as well as on the mean. The release 1.7 layout meets it
at each of them (section `Clock insertion`_).

Without ``clkbuf_16`` the insertion cap and hold fixing with a single delay
cell work against each other. Skew must therefore stay low where scan chains
and short paths cross branches of the tree.


Power grid
==========

The supplies are ``VPWR`` and ``VGND``, and the macros' ``vccd1`` and
``vssd1`` join them. The rows have met1 rails. Vertical met4 straps, 1.6 µm
wide at a pitch of 54.4 µm, run in the middle band and the channels.
Horizontal met5 rails, power only, are drawn where the chip's met5 rails run,
so they cross the macros and join the macros' met4 rings and the straps.
These met5 rails are the block's supply pins, and the chip's rails land on
them. The floorplan scripts draw them 3.2 µm wide at a pitch of 54.4 µm for
each net, centred 17.44 µm (``VPWR``) and 44.64 µm (``VGND``) above the die's
south edge. These figures are open until they are confirmed against the
chip's rail plan. The block puts no signal on met5.

The drops of the block and of the chip's rails add, so the requirements'
limit of 3% is shared between the two levels. The block takes 2.5% of 1.60 V
(40 mV) on each rail, counted from its met5 pins down, and leaves 0.5%
(8 mV) for the chip's rails. The block's drop is judged at the slow corner
with 4 mW for each macro, and the sign-off limit is the block's 2.5%.


Spare cells
===========

The layout holds 28 groups of spare cells, so that a later change of function
can be made in met1 to met4 and their vias alone, with the base layers
unchanged.

Each group holds 20 cells of the restricted list, 176.4 µm² by the LEF sizes,
and the 28 groups hold 560 cells of 4,939.7 µm² (release 1.7 layout, ``make
utilization``):

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - cell
     - count
     - use in a change
   * - ``sdfrtp_1``
     - 2
     - a new register bit, stitched into the nearest chain of its clock by metal
   * - ``sdlclkp_4``
     - 1
     - a clock gate of the group's own for new bits
   * - ``inv_2``
     - 4
     - an inverter pair around a register changes its reset value
   * - ``nand2_1``, ``nor2_1``
     - 2 each
     - logic
   * - ``and2_1``, ``or2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``
     - 1 each
     - logic
   * - ``buf_4``
     - 2
     - repeaters for a long change wire
   * - ``conb_1``
     - 1
     - ties every spare input of the group

Every spare input is tied by the group's ``conb_1``: ``RESET_B`` high, and the
clock, data, scan enable, scan data, gate and logic inputs low. No spare output
drives a net, so no spare toggles, and the spare flops join no scan chain. A
change that uses a flop clocks it through the group's spare gate, whose clock
pin joins by metal the nearest net of that clock that drives clock-gate
copies, and stitches it into the nearest chain of that clock.

Eight groups stand in the north channel, four over each of B1 and B2, and two
in the south channel, one under each of X1 and X2. The other 18 stand in the
middle band at the centres of clusters of each unit's registers: six for the
register file, three each for the ID decoder and the canceller, two each for
the peak picker and the sequencer, and one each for the buffer writer and the
detection FIFO. No group stands over the engine lanes. Forty groups do not fit
beside the replica phase registers within 45% at the first global placement,
so the engine and the south channel give up groups first, and the control
units that a change of function is most likely to touch keep the most. Over B0
and B3 and under X3 no ``clk_core`` net that drives clock-gate copies is near
enough for a stub within the slew limit, so no group stands there.

No group stands in a macro channel or within 80 µm of its mouth, on the
pass-through corridor (the pass-through pins' rows with 15 µm each side),
within 30 µm of a port register or of the clock trunk's port-group sites, or
within 60 µm of another group. Each group takes two rows, 35 to 47 µm wide.

A spare clock gate must not join a net that feeds an SRAM read clock gate,
because the stub's load would delay the read pin, which must stay ahead of
its capture registers (section `SRAM read path`_) and within the insertion
cap. The decoder has three groups and the peak picker two, which keeps every
decoder group clear of the net that feeds the read clock gate of B2.

The groups are created right after the first global placement and fixed.
All spares but the flops are don't-touch, as are the tie nets; the flops are
held by their fixed placement alone, since a don't-touch flop stops the clock
tree builder. Instance names begin with ``spare_gNN_``. A check after every
later stage stops the build if a spare lost its master, place or ties.

The groups' cells count in the placed utilization, which stays within 45% at
the first global placement and at detailed placement, in the cell count and
in power (leakage only). The list of groups, with each group's place, cells,
free routing tracks, nearest clock nets and the reach from the control
registers, is the spare report of the routed layout (``make spare-report``),
which a change script reads. In the release 1.7 layout every group serves
``clk_core`` within the 0.6 ns slew limit and the 3.5 ns insertion cap, four
serve ``clk_smp`` and four serve ``clk_apb``. *Chirp-tag correlation detector
integration notes* list the groups.


Scan
====

Every flop is a scan flop. There are eight chains and no chain mixes clocks:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chain
     - clock
     - content
   * - 0 to 5
     - ``clk_core``
     - the core flops, balanced in length
   * - 6
     - ``clk_smp``
     - sample FIFO write side and its synchronizers
   * - 7
     - ``clk_apb``
     - APB side of the bridge and its synchronizers

The spare flops (section `Spare cells`_) join no chain. The stitch and the
chain check set aside the flops named ``spare_`` whose clock pin is on a tie
net, and fail unless exactly two a group are set aside, 56 in all. In the
release 1.7 layout chains 0, 2, 3 and 5 hold 1,867 flops, chains 1 and 4 hold
1,868, chain 6 holds 280 and chain 7 holds 86 (``make global-place``).

No chain ends on the first stage of a synchronizer, which may go metastable,
or on an SRAM read-data register, because the route stage moves that
register's clock behind its read pin and can take a chain end past the
insertion cap. In shift mode ``scan_en`` and ``test_mode`` are 1, the clock
gates are enabled through their test pin, every reset synchronizer passes its
reset pin through, and the SRAM chip selects are held off.

Flops are swapped for scan flops after the floorplan, and the chains are
stitched by location after the first global placement. Once the clock tree is
built, each chain is reordered by clock-tree leaf so that a shift hop sees at
most 0.2 ns of skew at the fast corner. A hop tolerates about 0.26 ns there, so
most hops need no delay cell. Hold buffers must stay under 8% of the cell
area.


Restricted cell list
====================

Yield learning at the fab withdraws these cells of ``sky130_fd_sc_hd``:

* every cell of drive 12 or 16 (``decap_12`` too),
* the ``lpflow_`` cells and the probe cells ``probe_p_8`` and ``probec_p_8``,
* every five-input and-or and or-and cell, inverting or not (``a2111o``,
  ``a221o``, ``a311o``, ``a32o``, ``a41o``, ``o2111a``, ``o221a``, ``o311a``,
  ``o32a``, ``o41a`` and their ``oi`` and ``ai`` forms),
* ``mux4_*``,
* every delay cell except ``dlygate4sd3_1`` (the ``clkdlybuf4s*``,
  ``dlygate4sd1_1``, ``dlygate4sd2_1`` and ``dlymetal6s*`` cells).

A script reads the kit's Liberty and LEF at build time and writes the
don't-use list and the allowed lists for synthesis, repair, clock tree, hold
fixing, fill, tap and tie. The kit's files are not changed. The same script
checks the final netlist and the GDS for any withdrawn cell, and the block is
handed off only with none.


Sizes and margins
=================

Throughput
----------

A block of 512 samples at 625 kS/s lasts 512 x 125 = 64,000 core cycles. The
search of a block, with cancellation and re-search, must end within that
time. The requirements ask for at most 41,000 cycles at 3 lanes and allow
2 lanes at about 1.5 times as long. The block is built with 3 lanes.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - step
     - cycles at 3 lanes
     - cycles at 2 lanes
   * - forward transform
     - 5 x 256 + 57 = 1,337
     - 4 x 384 + 256 + 57 = 1,849
   * - inverse transform
     - 342 + 4 x 256 + 57 = 1,423
     - 512 + 4 x 384 + 57 = 2,105
   * - one search, 1 forward and 12 inverse
     - 18,413
     - 27,109
   * - read-back of candidate values, at most
     - 96
     - 96
   * - cancellation and hand-over, workload
     - 2,320
     - 2,320
   * - search, cancellation and re-search, workload
     - 39,196
     - 56,588
   * - the same with four 512-sample chirps (case ``four_chirps``)
     - 39,227
     - 56,619
   * - budget
     - 41,000
     - 61,500

The forward transform figures and the totals are the bench's (the longest
search of the workload run, ``FIGURE transform_cycles`` and
``FIGURE search_cycles``, and the longest search of the run that plays
``four_chirps``). The 57 cycles beyond the passes are the five drains and the
start of the pipeline, about 11 cycles a pass. The inverse figures assume the
same 57 cycles. The read-back adds ``k + 4`` cycles to each first-search
inverse whose list took ``k`` new entries (section `Candidate values`_), 50
cycles in the workload's longest search.

The case ``four_chirps`` holds four chirps of 512 samples at lags 20, 160,
300 and 440, so each is cancelled over its full length, which is the longest
cancellation that four candidates can need. Its longest search takes 39,227
cycles at 3 lanes, 1,773 cycles (2.8%) inside the 41,000 of the goal and
24,773 inside the block. The area work of the three-lane grade added at most
96 cycles to any search. The cancellation and hand-over depend on the
candidates, so ``SEARCH_CYCLES`` changes from block to block and gives the
figure on the chip.

Cells and area
--------------

The plan, at 3 lanes, was this:

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - unit
     - planned cells
     - planned flops
   * - 3 complex multiply lanes
     - 12,000
     - 900
   * - taper scale stages in the lanes
     - 2,000
     - 150
   * - butterfly, block floating point, address generator, sequencer
     - 5,000
     - 800
   * - 3 sine tables
     - 2,700
     - 0
   * - replica oscillator
     - 2,500
     - 300
   * - 8 SRAM bank interfaces
     - 1,500
     - 700
   * - peak picker
     - 3,500
     - 400
   * - canceller
     - 1,200
     - 200
   * - ID decoder
     - 1,500
     - 200
   * - sample FIFO and writer
     - 600
     - 300
   * - APB bridge and registers
     - 5,000
     - 2,000
   * - detection FIFO
     - 900
     - 520
   * - pass-through, clock gates, synchronizers
     - 600
     - 200
   * - total
     - 39,000
     - 6,670

The target is about 38,000 cells. One lane with its taper stage and sine table
is about 4,000 + 670 + 900 = 5,570 cells, so 2 lanes came to about 33,400 on
these estimates. ``LANES`` is set at the first synthesis to the value whose
cell count is nearest 38,000.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - synthesis at the slow corner
     - 3 lanes
     - 2 lanes
     - plan
   * - before the area passes
     - 66,379
     - 60,786
     -
   * - after the area passes
     - 63,665
     - 57,418
     - 38,000

The area passes keep every result bit for bit (run record "Lane count and
first synthesis"). Both counts are far over the plan, and 2 lanes were
nearer, so release 1.0 was built with 2 lanes in an outline for 45% placed
utilization (section `Outline`_). A lane costs 63,665 - 57,418 = 6,247 cells
against the 5,570 planned.

The three-lane grade keeps that outline. The third lane and its taper share
take about 0.05 mm² placed, and the release RTL at 3 lanes places at 45.6%
(run record "Area by unit at three lanes"). The bar is the placed
utilization of at most 45%, not a cell count, so the area was recovered in
the units that exceeded their plan, without a change at the ports:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - unit
     - change
   * - buffer writer
     - one squarer shared between I and Q, a sample taken at most every four
       cycles, the window energy summed one segment a cycle
   * - peak picker
     - complex values read back from the working array after each
       first-search inverse instead of carried down the pipeline, ranks kept
       between list slots, narrower first-search copies
   * - canceller
     - one shifter for both shift directions, rounding on the magnitude, a
       narrower subtraction
   * - transform engine
     - the bank word chosen before the read rotation

The changes that keep a unit's cycle timing are proved equal to the release
RTL by the equivalence checker. Those that move it are compared with the
release RTL on the values and order of the unit's transactions over every
case, and the testbench passes on both. The grade then places at 44.9%
(828,857 um² of cells and taps), which is 3,843 um² inside the bar. The run
records of the units give the figures before and after.

With the registers of ``PHASE`` (120 flops with 12 clock gates and two
12-to-1 multiplexers of 10 bits) and the 28 spare groups (section `Spare
cells`_), the release 1.7 layout places at these figures (``make
utilization``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - cells and taps
     - utilization
     - inside the bar
   * - first global placement
     - 832,620 µm²
     - 45.00%
     - 80 µm²
   * - detailed placement
     - 821,184 µm²
     - 44.83%
     - 11,516 µm²

The macros take 2,276,308 µm² of the core's 6,908,906 µm².

Pass-through segments
---------------------

Each segment is timed from the mean clock arrival at the port registers, with
0.4 ns of setup uncertainty, 0.71 ns clock-to-output and about 0.45 ns setup
for the scan flop at the slow corner, and 5% derate on a clock path of about
3.0 ns (0.15 ns).

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - segment
     - budget
     - time for buffers and wire
   * - ``pt_in`` to rank 1
     - 12.8 - 0.4 - 5.8 (input delay) - 0.45 - 0.15
     - 6.0 ns
   * - rank 1 to rank 2
     - 12.8 - 0.4 - 0.71 - 0.45 - 2 x 0.15
     - 10.9 ns
   * - rank 2 to ``pt_out``
     - 12.8 - 0.4 - 6.4 (output delay) - 0.71 - 0.15
     - 5.1 ns

Repeated wire across the band takes about 1.1 ns/mm at the slow corner, so
crossing the 3.2 mm block costs about 3.5 ns. The smallest of the three
slacks is largest when the middle segment crosses the whole block and the
input and output segments are as short as possible, so rank 1 stands at the
west edge and rank 2 at the east edge. The middle segment still keeps more
than the others. The segments are buffered without the withdrawn cells of
drive 12 and 16.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - segment
     - length
     - setup slack at ss
     - hold slack at ff
   * - ``pt_in`` to rank 1
     - about 0.03 mm
     - +4.48 ns
     - +0.14 ns
   * - rank 1 to rank 2
     - 3.1 mm
     - +6.43 ns
     - +0.98 ns
   * - rank 2 to ``pt_out``
     - about 0.03 mm
     - +4.60 ns
     - +0.16 ns

The slacks are those of the release 1.7 layout with the hand-off parasitics
(``make passthrough-report``). With both ranks left to the placer, which put
them in the east half, the setup slacks were +2.93, +10.26 and +3.62 ns,
against +4.96, +6.59 and +4.11 ns with the ranks held at the edges (run
record "Pass-through ranks placed by design").

Clock insertion
---------------

The insertion delay cap is 3.5 ns at the slow corner. The plan's budget of
1.6 ns of trunk and 1.4 ns of local tree left 0.5 ns of margin. The clock
report (``scripts/clock_report.tcl``) times the final layout with the
parasitics that the hand-off extracts at the slow corner, which are those
that sign-off times with. It gives the mean, the latest register of each
group of port registers and the latest SRAM clock pin, each midway between
the early and late arrival, and fails when any of them is over the cap or a
port register lies more than 0.5 ns from the mean. These are the figures of
the release 1.7 layout (``make clock-report``):

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - figure
     - value
     - cap
   * - mean insertion delay
     - 3.240 ns
     - 3.5 ns
   * - latest pass-through rank
     - 2.924 ns
     - 3.5 ns
   * - latest detection port register
     - 3.250 ns
     - 3.5 ns
   * - latest other port register (scan ends, reset synchronizers)
     - 3.375 ns
     - 3.5 ns
   * - latest SRAM clock pin (``clk0`` of B0), estimate
     - 3.426 ns
     - 3.5 ns
   * - port register farthest from the mean
     - 0.327 ns
     - 0.5 ns
   * - latest register of all
     - 3.632 ns
     -

Registers away from the ports are not held to the cap. The SRAM clock pins'
load comes from the typical-only macro Liberty, so the figures that include
them are estimates. The 16 macro clock pins arrive within -0.216 to
+0.186 ns of the mean, also estimates.

Each macro clock pin has a clock gate in front of it, which takes 0.31 to
0.37 ns at ss into one macro pin in the kit's Liberty. Hung beside the
registers, as the tree builder places it, the gate would add that delay to
the pin. Release 1.2's layout had no such gates, and with them its SRAM
clock pins, the latest at 3.395 ns, would have landed at 3.51 to 3.77 ns,
over the cap. The gate's clock pin must therefore arrive about a gate delay
ahead of the registers, which is why the tree script moves it up to the net
that feeds its leaf buffer. The limit on the macro pins after the first tree
build (section `Clocking`_) leaves 0.05 ns for the routed wires. A gate that
shared a leaf with the capture registers of its macro would move them
whenever its pin moved, so each macro pin has a leaf of its own.

SRAM read path
--------------

The macro delivers read data about 0.53 ns after the falling edge, from its
typical-only Liberty. The capture register beside the macro then has about
12.8 - 6.4 - 0.53 - 0.45 (setup) - 0.4 (uncertainty) = 5.0 ns for the wire.
This figure is an estimate, as is every timing figure of a macro path.

The read word is captured at the rising edge after the macro's read edge,
which is also the macro's next edge. The macro's Liberty has no arc for the
data that this edge disturbs, so no timing check covers the capture, and the
order and lag of the clocks are held instead. Each read pin must come no later
than any of its 32 capture registers, and their lag behind it must stay within
0.439 ns at ss, the largest lag in release 1.2's layout. The clock report
checks both on the final layout and fails on either. On release 1.2's routed
layout the same report gives lags of -0.286 to +0.439 ns, with six of the
eight read pins after some of their capture registers, so the limit keeps
that layout's largest lag and adds the order. In the release 1.7 layout the
lags are +0.017 to +0.342 ns (``make clock-report``), estimates like every
figure of a macro clock pin.

Hold and scan
-------------

Hold buffers may take 8% of the standard-cell area. On the planned 0.62 mm²
that was about 49,600 µm², or about 4,960 ``dlygate4sd3_1`` cells of 10 µm².
Fixing all 6,600 planned shift hops with one such cell each would take about
66,000 µm² (11%), over the cap. The 0.2 ns skew target for each hop avoids
that. The six ``clk_core`` chains are balanced in length. In the release 1.7
layout the hold-fixing cells take 0.22% of the cell area, 461 cells of
1,867 µm² (``make hold-share``). The SRAM inputs keep +0.089 ns of hold
slack at ff in that layout (``make macro-hold``), an estimate, because they
are timed against the macro's typical view.

IR drop
-------

The block's static drop budget is 2.5% of 1.60 V, 40 mV on each rail, from
the met5 pins down (section `Power grid`_). The eight macros draw
8 x 4 mW = 32 mW, 20 mA at 1.60 V. The standard cell current comes from the
activity of the workload run. The sign-off run measures the drop on each
rail, fed over the 40 met5 rails of each net, with the power of the workload
run. On the release 1.7 layout the closing run measured 0.69 mV (0.043%) at
the worst supply, with 81.59 mW on the workload. These are estimates,
because the macros' power rests on their typical-only Liberty and the stated
4 mW.

Power
-----

The sign-off power on the workload run, at the slow corner with 4 mW stated
for each macro, must be at most 85 mW (goal ``power_mw``). That is about a
quarter below release 1.2, whose figure divides as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part
     - release 1.2, estimate
   * - SRAM macros, stated power (8 x 4 mW)
     - 32 mW
   * - SRAM clock pins, 16
     - about 34.5 mW
   * - SRAM macros in all
     - 66.7 mW
   * - the rest of the block
     - 44.85 mW
   * - total
     - 111.55 mW

The macro's Liberty gives 13.8 pJ on each edge of each clock pin, the same in
all four select states, which is 2.16 mW a pin at 78.125 MHz. A chip select
held off saves none of it, and only a stopped clock does, which is what the
macro clock gates are for (section `Clocks`_).

The engine is idle for 56% of the workload run. The run writes samples for
320,000 cycles and ends at about 359,000, and its four searches with their
re-searches take 39,196 cycles each. On that share the macro gates alone save
about 27 mW (84.3 mW), and the gated groups of the SRAM banks bring the
estimate to about 83 mW. The run begins with two priming blocks in which no
search runs, and these flatter the saving by about 3 mW against steady state.
The sign-off therefore also reports, beside the workload figure, the power
over three whole block periods from the start of the first search
(configuration ``ctd_steady``). ``scripts/power_table.py`` splits a sign-off
run's power by unit and by macro, with the toggles of each clock pin.

Every power figure rests on the SRAM's typical-only Liberty and the stated
4 mW a macro, and is an estimate.


Counter clear ECO
=================

Release 1.2 added the counter clear (section `Event counters`_) to release 1.1
as an ECO on release 1.1's routed layout. It took 67 cells of the restricted
list and no register, so the clock tree, the scan chains, the ports and the
pins stayed as they were. From release 1.3 the clear is part of the RTL, the
reference model and the testbench, and the layout is built with it like any
other logic. Release 1.2 is rebuilt from commit f834d16.

The clear keeps its own tests. ``make counters-unit`` runs the register
file's unit testbench, which forces a clear and an event into one core cycle,
and the testbench run ``+test=passthrough,counters``. ``make
counters-unit-release`` checks that both fail on release 1.1's RTL, and
``make counter-mutants`` that each of the 20 targeted mutants of the clear
fails one of them.


Open points
===========

* The cell count at 3 lanes is 49% over the plan (56,717 cells in the
  release 1.7 synthesis, ``make synth``, against 38,000), within the ceiling
  of 76,000. The bar of the three-lane grade is the placed utilization, which
  stands at 45% at the first global placement (section `Cells and area`_),
  so a change of RTL that adds cells needs area freed first.
* The pitch, width and offset of the met5 rails (section `Power grid`_) must
  be confirmed against the chip's rail plan.
* Every timing figure of a macro path, and every insertion figure that
  includes the macro clock pins, rests on the macros' typical-only Liberty
  and is an estimate.
* Further clock gates are chosen only from the load counts of each register
  bank over the workload run (``make load-counts``), and never on
  synchronizers, handshake toggles, pass-through ranks or port registers
  (*Chirp-tag correlation detector design review*, R20).
