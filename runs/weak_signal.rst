Weak signal at releases 1.2 to 1.4
==================================

The frame synchronizer of release 1.2 locks on the first best-rotation
unique-word score at or above ``UW_THRESHOLD`` (58 of 64) and then checks the
unique word at its expected place, 2,080 symbols after the last one. A score
below 58 there reports ``UW_LOST``, loses that frame and returns to search, so
at a low signal level every unique word with seven or more hard-decision
errors costs a frame. Release 1.3 is to keep the frames going through such a
miss (the plan, section "Revision 1.3: frame synchronizer flywheel"). Before
the change we measured the model and the RTL of release 1.2, unchanged, at the
weak case's level, and put every lost frame and every wrong byte down to a
cause read from the run (the design review, finding R22).

Runs
----

- Draws. Each draw is the generator's weak case (rate 1/2 on all 16 channels,
  a 1,280-symbol lead-in, four frames, 48 tail symbols, -20 ppm, -500 Hz, 12
  LSB per unit amplitude) with every random source of the generator keyed by
  the draw's seed first (``scripts/weak_draw.py``). Unlike the committed case,
  which the generator writes only if the model decodes it, the draws are not
  filtered. ``make weak-draws`` also writes the committed case again and stops
  if it differs from ``tests/cases``.
- Model. ``make weak-model WEAK_JOBS=4`` runs the model's own receiver at
  sample level (derotator, filter, loops, quantizer, synchronizer and decoder)
  on seeds 1 to 500 at Es/N0 4.1 and 4.5 dB, 4,000 frames in 7 to 9 minutes on four
  processes.
- RTL. ``make weak-draws WEAK_JOBS=3`` runs the RTL in the simulator on the
  committed case and on seeds 1 to 24 at 4.5 dB, and ``make weak-draws
  WEAK_JOBS=3 WEAK_DRAW_LEVEL=4.1 WEAK_SEEDS="1 2 3 4 5 6 7 8 9 10 11 12"``
  on seeds 1 to 12 at 4.1 dB, about 15 s a draw on one thread. The seeds at
  4.5 dB are those of the model run, so the model and the RTL see the same
  samples. The measurement bench (``tests/weak/weak_measure_tb.sv``) writes
  the channel configuration, plays the samples with ``out_ready`` high and
  logs every symbol into the synchronizer, every decision at the expected
  place with its scores, every lock, ``UW_LOST``, frame end and abort, every
  stored data symbol and every output byte.
- Causes (``scripts/weak_frames.py``). The hard decisions are aligned with the
  sent symbols in windows of 128 symbols by offset and rotation, so a timing
  slip shows as a new offset and a carrier slip as a new rotation. A lost frame
  is put down to the search before the first lock, a missed unique word
  (locked, the expected place right, score below 58), a miss in the search
  that follows such a loss, or a slip. A wrong byte is put down to a slip in
  its frame, or to a decoder error event, which is accepted only when the
  reference decoder gives the same bytes from the soft data that the RTL
  stored. Both scripts fail on a loss or a wrong byte with no cause, on an RTL
  score that differs from the one recomputed from the logged symbols, and on a
  decision that breaks the 1.2 rule. ``make weak-model-bad`` (a model whose
  synchronizer needs more than 58) and ``make weak-draws-bad`` (a log with one
  decoded byte changed) were both seen to fail as they must.

Error rates are per rail, counted over the UW and data symbols of a frame.
Frame 0 is counted apart, because it arrives while the loops still settle.
"After the first lock" counts the frames whose unique word comes after the
first lock of the run. "With a verify threshold of 48" takes the same run and
accepts every unique word that scored 48 or more where release 1.2 lost it,
with the bits that the reference decoder gives from that frame's soft data.
That is a projection of the 1.3 rule on the release 1.2 symbols, not a run of
the 1.3 RTL.

Model
-----

.. list-table:: Model, seeds 1 to 500 at each level (``make weak-model``)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Es/N0 4.1 dB
     - Es/N0 4.5 dB
   * - Ideal demodulator: hard error rate, UW below 58
     - 0.0544, 5.87%
     - 0.0466, 2.91%
   * - Ideal with the reference's 0.8 dB modem margin (3.3 and 3.7 dB)
     - 0.0718, 17.5%
     - 0.0629, 10.6%
   * - Frames 1 to 3: hard bit error rate (symbol error rate)
     - 0.0573 (0.111)
     - 0.0494 (0.096)
   * - Frames 1 to 3: UW below 58, measured (binomial at the measured rate)
     - 108 of 1,500, 7.20% (7.32%)
     - 58 of 1,499, 3.87% (3.80%)
   * - Frames 1 to 3: UW below 48, lowest score
     - 0 (8.0e-8), 54
     - 0 (9.1e-9), 54
   * - Frame 0: hard bit error rate, UW below 58
     - 0.0733, 191 of 494
     - 0.0644, 161 of 497
   * - Frames lost under the 1.2 rule
     - 305 of 2,000
     - 223 of 2,000
   * - of them before the first lock
     - 210
     - 172
   * - after the first lock: missed UW, missed in the search after it
     - 95 of 1,290: 90, 5
     - 51 of 1,328: 49, 2
   * - First frame delivered: frame 0, 1, 2
     - 303, 184, 13 draws
     - 336, 156, 8 draws
   * - Slips after the first lock (timing, carrier)
     - 0, 0 (59 carrier before it)
     - 0, 0 (61 carrier before it)
   * - Bit errors after the decoder, frames delivered
     - 427 in 3,254,400 (1.3e-4), 47 frames
     - 210 in 3,411,840 (6.2e-5), 23 frames
   * - Bit errors after the decoder, frames 1 to 3 aligned by the measurement
     - 61 in 2,880,000 (2.1e-5), 18 frames
     - 13 in 2,878,080 (4.5e-6), 5 frames
   * - With a verify threshold of 48: frames lost after the first lock, bit errors
     - 0 of 1,290, 434 in 3,436,800 (1.3e-4)
     - 0 of 1,328, 210 in 3,509,760 (6.0e-5)

Every wrong byte of a delivered frame came from a decoder error event, and no
frame was lost or spoiled by a slip after the first lock. The model's hard
error rate in frames 1 to 3 is that of an ideal demodulator about 0.15 dB
lower (4.35 dB for 0.0494), and the miss rate at 58 follows the binomial
figure at that rate. The bit error ratio after the decoder is below the
reference's quasi-error-free figure (about 2e-4 after the Viterbi decoder,
"New DVB standard for DSNG and contribution satellite links", section 6 and
Table 1) at both levels, and ten to forty times below it once the loops have
settled. Most of the decoder errors fall in frame 0.

RTL
---

.. list-table:: RTL, committed case and draws (``make weak-draws``)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Es/N0 4.1 dB, 12 draws and the committed case
     - Es/N0 4.5 dB, 24 draws and the committed case
   * - Frames 1 to 3: hard bit error rate, RTL (model on the same samples)
     - 0.0672 (0.0579)
     - 0.0603 (0.0498)
   * - Frame 0: hard bit error rate, RTL (model)
     - 0.0792 (0.0694)
     - 0.0727 (0.0606)
   * - Frames 1 to 3: UW below 58, RTL (model)
     - 4 of 39 (3 of 39)
     - 11 of 75 (5 of 75)
   * - UW scores after the first lock: below 58, below 48, lowest
     - 4 of 32, 0, 55
     - 10 of 64, 0, 55
   * - Frames lost under the 1.2 rule
     - 11 of 52
     - 21 of 100
   * - of them before the first lock
     - 7
     - 11
   * - after the first lock: missed UW, missed in the search after it
     - 4 of 32: 4, 0
     - 10 of 64: 8, 2
   * - Slips after the first lock
     - 2 carrier, in 2 draws
     - 0
   * - Frames with wrong bytes: decoder error events, carrier slips
     - 3, 2
     - 5, 0
   * - Bits wrong in delivered frames
     - 1,681 in 78,720 (1,607 of them from the two slips)
     - 16 in 151,680 (1.1e-4)
   * - Draws with a lost frame or a wrong byte
     - 10 of 13
     - 14 of 25
   * - With a verify threshold of 48: frames lost after the first lock, bit errors
     - 0 of 32, 1,698 in 86,400
     - 0 of 64, 16 in 170,880 (9.4e-5)

The committed case passes in the RTL with no margin at search: its first
unique word scores exactly 58 (59 in the model), then 61, 59 and 62, and all 64
packets are right.

.. list-table:: RTL draws at Es/N0 4.5 dB. Error rate of frames 1 to 3 as RTL / model on the same samples, RTL UW scores of frames 0 to 3 ("--" where the RTL had not aligned), frames lost under the 1.2 rule, bits wrong, and the projection with a verify threshold of 48 (frames lost after the first lock, bits wrong).
   :header-rows: 1
   :widths: 12 14 14 26 20 14

   * - Draw
     - Error rate
     - UW scores
     - Lost (cause)
     - Bits wrong (cause)
     - Verify at 48
   * - committed ``weak``
     - 0.0558 / 0.0497
     - 58, 61, 59, 62
     - none
     - none
     - 0 of 3, 0 bits
   * - seed 1
     - 0.0514 / 0.0504
     - 61, 59, 63, 62
     - none
     - none
     - 0 of 3, 0 bits
   * - seed 2
     - 0.0634 / 0.0480
     - --, 60, 57, 57
     - 0 (before lock); 2 (missed UW); 3 (search after a loss)
     - none
     - 0 of 2, 0 bits
   * - seed 3
     - 0.0603 / 0.0502
     - 60, 58, 56, 62
     - 2 (missed UW)
     - none
     - 0 of 3, 0 bits
   * - seed 4
     - 0.0530 / 0.0497
     - 59, 55, 59, 57
     - 1 (missed UW); 3 (missed UW)
     - none
     - 0 of 3, 0 bits
   * - seed 5
     - 0.0595 / 0.0446
     - 58, 61, 60, 61
     - none
     - none
     - 0 of 3, 0 bits
   * - seed 6
     - 0.0541 / 0.0492
     - 59, 60, 61, 62
     - none
     - none
     - 0 of 3, 0 bits
   * - seed 7
     - 0.0530 / 0.0482
     - 56, 61, 62, 61
     - 0 (before lock)
     - none
     - 0 of 2, 0 bits
   * - seed 8
     - 0.0794 / 0.0526
     - 54, 62, 57, 60
     - 0 (before lock); 2 (missed UW)
     - 3 bits in frame 3 (decoder)
     - 0 of 2, 3 bits
   * - seed 9
     - 0.0592 / 0.0518
     - 51, 61, 64, 62
     - 0 (before lock)
     - none
     - 0 of 2, 0 bits
   * - seed 10
     - 0.0567 / 0.0490
     - 59, 59, 60, 59
     - none
     - none
     - 0 of 3, 0 bits
   * - seed 11
     - 0.0606 / 0.0526
     - 58, 61, 63, 62
     - none
     - none
     - 0 of 3, 0 bits
   * - seed 12
     - 0.0547 / 0.0552
     - 63, 62, 61, 63
     - none
     - 3 bits in frame 2 (decoder)
     - 0 of 3, 3 bits
   * - seed 13
     - 0.0583 / 0.0529
     - 58, 61, 60, 61
     - none
     - none
     - 0 of 3, 0 bits
   * - seed 14
     - 0.0558 / 0.0480
     - 62, 60, 60, 57
     - 3 (missed UW)
     - none
     - 0 of 3, 0 bits
   * - seed 15
     - 0.0526 / 0.0478
     - 55, 61, 62, 61
     - 0 (before lock)
     - none
     - 0 of 2, 0 bits
   * - seed 16
     - 0.0696 / 0.0477
     - --, 59, 59, 62
     - 0 (before lock)
     - 3 bits in frame 2 (decoder)
     - 0 of 2, 3 bits
   * - seed 17
     - 0.0546 / 0.0505
     - 58, 62, 64, 62
     - none
     - none
     - 0 of 3, 0 bits
   * - seed 18
     - 0.0757 / 0.0483
     - 52, 57, 59, 56
     - 0 (before lock); 1 (before lock); 3 (missed UW)
     - 4 bits in frame 2 (decoder)
     - 0 of 1, 4 bits
   * - seed 19
     - 0.0841 / 0.0511
     - 53, 63, 55, 57
     - 0 (before lock); 2 (missed UW); 3 (search after a loss)
     - none
     - 0 of 2, 0 bits
   * - seed 20
     - 0.0575 / 0.0461
     - 58, 60, 60, 61
     - none
     - none
     - 0 of 3, 0 bits
   * - seed 21
     - 0.0537 / 0.0482
     - 60, 64, 61, 61
     - none
     - none
     - 0 of 3, 0 bits
   * - seed 22
     - 0.0648 / 0.0490
     - 52, 62, 62, 59
     - 0 (before lock)
     - none
     - 0 of 2, 0 bits
   * - seed 23
     - 0.0664 / 0.0515
     - 55, 58, 61, 61
     - 0 (before lock)
     - 3 bits in frame 3 (decoder)
     - 0 of 2, 3 bits
   * - seed 24
     - 0.0541 / 0.0523
     - 60, 62, 61, 60
     - none
     - none
     - 0 of 3, 0 bits

.. list-table:: RTL draws at Es/N0 4.1 dB, as above
   :header-rows: 1
   :widths: 12 14 14 26 20 14

   * - Draw
     - Error rate
     - UW scores
     - Lost (cause)
     - Bits wrong (cause)
     - Verify at 48
   * - committed ``weak``
     - 0.0558 / 0.0497
     - 58, 61, 59, 62
     - none
     - none
     - 0 of 3, 0 bits
   * - seed 1
     - 0.0595 / 0.0599
     - 61, 59, 61, 61
     - none
     - none
     - 0 of 3, 0 bits
   * - seed 2
     - 0.0939 / 0.0557
     - 50, 58, 60, 58
     - 0 (before lock)
     - 821 bits in frame 1 (carrier slip); 67 bits in frame 2 (decoder)
     - 0 of 2, 888 bits
   * - seed 3
     - 0.0688 / 0.0583
     - 57, 58, 56, 62
     - 0 (before lock); 2 (missed UW)
     - none
     - 0 of 2, 0 bits
   * - seed 4
     - 0.0606 / 0.0571
     - 58, 55, 59, 55
     - 1 (missed UW); 3 (missed UW)
     - none
     - 0 of 3, 0 bits
   * - seed 5
     - 0.0679 / 0.0536
     - 56, 60, 61, 59
     - 0 (before lock)
     - none
     - 0 of 2, 0 bits
   * - seed 6
     - 0.0614 / 0.0569
     - 59, 60, 59, 61
     - none
     - none
     - 0 of 3, 0 bits
   * - seed 7
     - 0.0621 / 0.0573
     - 57, 61, 62, 59
     - 0 (before lock)
     - none
     - 0 of 2, 0 bits
   * - seed 8
     - 0.0849 / 0.0611
     - 54, 62, 57, 60
     - 0 (before lock); 2 (missed UW)
     - 4 bits in frame 3 (decoder)
     - 0 of 2, 21 bits
   * - seed 9
     - 0.0694 / 0.0617
     - 48, 59, 64, 62
     - 0 (before lock)
     - none
     - 0 of 2, 0 bits
   * - seed 10
     - 0.0687 / 0.0582
     - 59, 61, 61, 59
     - none
     - 786 bits in frame 0 (carrier slip)
     - 0 of 3, 786 bits
   * - seed 11
     - 0.0666 / 0.0607
     - 53, 59, 62, 60
     - 0 (before lock)
     - none
     - 0 of 2, 0 bits
   * - seed 12
     - 0.0629 / 0.0632
     - 62, 62, 61, 62
     - none
     - 3 bits in frame 2 (decoder)
     - 0 of 3, 3 bits

What the model leaves out
-------------------------

The model runs at sample level, so it has the 10-bit samples, the NCO tables,
the 31-tap filter (bit exact, ``make filter-check``), the cubic interpolator,
the Gardner and Costas detectors, the amplitude estimate, the synchronizer
and the decoder (bit exact). Against the RTL it leaves out:

- the RTL's loop filters. The model scales its detectors with its own bases
  and gains word (``MODEL_LOOP_GAINS``, 0x7242), while the RTL runs the
  ``LOOP_GAINS`` preset (0xC3C6) with its own shifts, so the loop bandwidths
  and the pull-in differ;
- the loop latencies of the RTL pipeline (the carrier correction reaches the
  derotator up to eight core cycles after its detector) and its detector
  strobes;
- the soft-value scale (1.25 times the mean amplitude in the model, 1.875 in
  the RTL), which changes the decoder's metrics but not the hard decisions;
- the sample FIFO, the clock crossings, the register copies and the start of
  the front end after the configuration write.

On the same samples the RTL's error rate in frames 1 to 3 is 0.0603 against
the model's 0.0498 at 4.5 dB, and 0.0672 against 0.0579 at 4.1 dB. That is
the error rate of an ideal demodulator at 3.82 and 3.50 dB, an implementation
loss of about 0.65 dB in the RTL against 0.15 dB in the model, within the
reference's 0.8 dB modem margin but close to it. The RTL's rate also varies
more from frame to frame (up to 0.095 at 4.5 dB and 0.116 at 4.1 dB), and its
carrier loop slipped after the first lock in two of 13 draws at 4.1 dB, where
the model never did in 1,290 frames. The model's figures are therefore a lower
bound of the RTL's losses, and the bounds below rest on the RTL draws.

Miss figures at the measured error rate
---------------------------------------

.. list-table:: Unique words below 58 and below 48 of 64
   :header-rows: 1

   * - Error rate p
     - Below 58 (binomial)
     - Below 48 (binomial)
     - Measured below 58
   * - 0.0466, ideal at 4.5 dB
     - 2.91%
     - 3.9e-9
     - 
   * - 0.0494, model at 4.5 dB, frames 1 to 3
     - 3.80%
     - 9.1e-9
     - 3.87% (58 of 1,499)
   * - 0.0544, ideal at 4.1 dB
     - 5.87%
     - 3.8e-8
     - 
   * - 0.0573, model at 4.1 dB, frames 1 to 3
     - 7.32%
     - 8.0e-8
     - 7.20% (108 of 1,500)
   * - 0.0603, RTL at 4.5 dB, frames 1 to 3
     - 9.00%
     - 1.6e-7
     - 14.7% (11 of 75)
   * - 0.0629, ideal at 4.5 dB less the 0.8 dB margin
     - 10.6%
     - 3.0e-7
     - 
   * - 0.0672, RTL at 4.1 dB, frames 1 to 3
     - 13.7%
     - 7.5e-7
     - 10.3% (4 of 39)
   * - 0.0718, ideal at 4.1 dB less the 0.8 dB margin
     - 17.5%
     - 1.9e-6
     - 

The plan's 0.071 at the quasi-error-free point includes the 0.8 dB margin. An
ideal demodulator at Es/N0 4.1 dB gives 0.054. The plan's figures below 48
(3.0e-8 and 1.6e-6) are a little lower than the binomial sums here (3.8e-8 at
0.0544 and 1.9e-6 at 0.0718). The RTL's misses at 4.5 dB
(14.7%) exceed the binomial figure at its mean rate (9.0%) because the miss
probability rises steeply with p and the RTL's rate varies from frame to
frame. Taken frame by frame at its own rate, the binomial predicts 7.8 misses
of the 75, against 11 seen. The release 1.2 rule therefore loses about one
frame in seven after the first lock in the RTL at 4.5 dB (10 of 64), against
one in 26 in the model (51 of 1,328).

Causes and what a flywheel removes
----------------------------------

In the RTL at 4.5 dB, 14 of the 25 runs lost a frame or a byte, and the causes
were read from each run:

- Missed unique words after the first lock (8 frames) and misses in the search
  that followed them (2 frames), in 7 draws. Every one scored 55 to 57, and no
  unique word after the first lock scored below 48 in any run, model or RTL. A
  verify threshold of 48 takes all of them: 0 of 64 frames lost after the
  first lock in the RTL projection, 0 of 1,328 and 0 of 1,290 in the model's.
  Only 3 of the 25 RTL draws failed for this cause alone.
- The search before the first lock (11 frames in 11 draws, frame 1 too in one
  of them). The loops have not settled by the first unique word after the
  1,280-symbol lead-in (RTL error rate 0.073 in frame 0 against 0.060 later,
  and no alignment at all in two draws). The search still needs 58 in release
  1.3, so these stay. In the model 164 of 500 draws lose frame 0 at 4.5 dB.
- Decoder error events (5 frames, 16 bits), each confirmed by the reference
  decoder on the soft data that the RTL stored, and most in frames whose error
  rate was 0.085 or more. A flywheel removes none. The projection adds no
  error event at 4.5 dB, since the ten frames it takes back decode clean.
- At 4.1 dB, carrier slips after the first lock (seeds 2 and 10), each inside
  a frame that had already locked. The rest of that frame is decoded at the
  wrong rotation and its packets go out with the gap flag clear (821 and 786
  bits wrong). The next unique word finds the new rotation, so no frame is
  lost. A flywheel neither causes nor removes this. Seed 2 also has a decoder
  error event of 67 bits in the frame after the slip (error rate 0.116).
- No timing slip was seen in any run, and no frame was locked at a wrong place
  or rotation.

The draws that failed in release 1.2 therefore mostly failed for reasons that
release 1.3 keeps. Counting from the start of a run, 44% of the RTL draws at
4.5 dB lose frame 0, so a goal of no lost frame would fail in 97% of six-draw
sets whatever the synchronizer does after it locks. The goals below are
counted from the first lock.

Bounds for the weak runs of release 1.3
---------------------------------------

The change touches the synchronizer's decisions only. The soft symbols, and so
every score, error event and slip above, stay exactly as they are for the same
samples and seeds, so the projection with a verify threshold of 48 is the
figure that the 1.3 RTL must reproduce.

- Committed case (the bench's ``weak_signal`` run): first lock on frame 0 at
  a score of 58, all four frames decoded, 0 bit errors, as in release 1.2. Its
  unique words after the first lock score 59 to 62, so no frame coasts before
  the tail.
- Every draw at 4.5 dB: a first lock within the four frames (every run of the
  model and the RTL locked by frame 2), and no frame lost after it. A frame
  after the first lock is lost only if its unique word scores below 48 and the
  next one also does, or if the last unique word of the run does. At the worst
  frame error rate seen after the first lock (0.095) a unique word is below 48
  with probability 7.2e-5, and summed over the 75 unique words of the set at
  their own rates the expectation is 2.7e-4. The bound of 0 should therefore
  fail less than once in a thousand sets through noise, and a failure means a
  fault.
- Every wrong byte must come from a decoder error event (no slip in its frame,
  and the reference decoder gives the same bytes from the stored soft data),
  and no packet may come from a frame whose unique word was not accepted.
- Bit errors over the 24 draws at 4.5 dB at most 2e-4 of the bits delivered
  after the first lock, the reference's quasi-error-free figure, which lies
  0.4 dB below this level. The projection gives 16 bits in 170,880 (9.4e-5),
  in five error events of about three bits. With these seeds the figure is
  fixed, because the soft data does not change, so any other count points at
  the change. The bound of 34 bits (about eleven such events) is for new
  seeds: at five events on average, eleven or more come with probability
  1.4%.
- At 4.1 dB (seeds 1 to 12) only the frames are bounded: no frame lost after
  the first lock. Carrier slips after the first lock and their wrong bytes
  (1,607 of the 1,698 projected bits) are a known limit of the release 1.2
  front end at that level.

Known limits that stay in release 1.3, with their figures at 4.5 dB in the
RTL: frame 0 lost before the first lock in 11 of 25 draws, decoder error
events at 1.1e-4 of the bits delivered, and at 4.1 dB carrier slips after
the first lock in 2 of 13 draws.

Not measured
------------

- The 1.3 RTL itself, at step 0. The "verify at 48" figures are a projection
  on the 1.2 symbols. The runs of the 1.3 model and RTL are in the next
  section.
- Coasting, search while coasting and the tail of a run. No unique word after
  the first lock scored below 48, so none of these draws exercises a coasted
  frame except in the tail, which the bench's own runs cover.
- The RTL draws are few: 100 frames at 4.5 dB and 52 at 4.1 dB, against 2,000
  a level in the model. The RTL's miss rate at 4.5 dB (10 of 64 after the
  first lock) has a 95% range of about 8% to 27%.
- Only the channel of the weak case was drawn (-20 ppm, -500 Hz, one scale);
  delay and phase were drawn per seed. Other offsets, levels and lead-ins
  were not run.
- Error rates count frames with an alignment; two RTL draws had none in
  frame 0, and slipped frames are left out of the rate.

After the change (release 1.3)
------------------------------

We ran the patched model and RTL (the patches in ``eco/`` applied by ``make
eco-sources`` to a copy in ``build/eco/src``) on the same seeds and draws as
step 0. The synchronizer's input symbols are the same as in release 1.2 in
every RTL run, and the model's scores, error counts and slips are the same in
every frame, so the change touched the decisions only.

- Model. ``make weak-model WEAK_MODEL=build/eco/src/model WEAK_JOBS=2``,
  seeds 1 to 500 at Es/N0 4.1 and 4.5 dB, 2,000 frames a level, 1,109 s on
  two processes.
- RTL. ``make weak-draws WEAK_MODEL=build/eco/src/model
  DESIGN_JSON=build/eco/src/design.json WEAK_JOBS=2`` on the committed case
  and seeds 1 to 24 at 4.5 dB, and the same with ``WEAK_DRAW_LEVEL=4.1
  WEAK_SEEDS="1 2 3 4 5 6 7 8 9 10 11 12"`` at 4.1 dB. ``WEAK_RTL`` follows
  ``DESIGN_JSON``.
- Release 1.2 again. The same four commands without ``WEAK_MODEL`` and
  ``DESIGN_JSON``, with the measurement bench and scripts of this section.
  Both RTL reports are identical to those of step 0, and so is the model
  report but for the run time in its first line (1,021 s on two processes).

The measurement bench now also logs every ``frame_start`` with its sequence
number and rotation, and every rising edge of ``halt``, because in release
1.3 a frame also opens on a unique word below the threshold. The 1.2 report
does not read these lines. The reports take the rule from the model, 1.3
when it has a verify score, and ``weak-draws`` stops if the RTL has the other
synchronizer. The runs of each rule go to their own folder (``build/weak``
and ``build/weak_1p3``).

By the 1.3 rule the scripts replay the synchronizer on the hard decisions
that the receiver logged, and compare every frame start (place, rotation and,
for the model, the coasted flag), release, abort and ``UW_LOST`` with the
receiver's own. A run fails on any difference, on a packet from a frame
whose alignment no accepted unique word confirmed, and on the faults of
step 0 (a lost frame or wrong byte with no cause, or an RTL score other than
the one recomputed from its symbols). We saw each check fail on a bad input:

- ``make weak-model-bad WEAK_MODEL=build/eco/src/model`` runs a copy of the
  patched model with ``FLYWHEEL_FRAMES = 0`` on 24 draws at 4.1 dB. It failed
  with 24 faults, each at the miss in the tail that should open a coasted
  frame ("expected start (coasted), found lost").
- ``make weak-draws-bad`` with the same variables fails on the committed
  case's log with one byte changed, and on the same log without the start of
  the coasted frame in its tail ("expected start (coasted), found nothing").
- Without the variables both targets still fail as at step 0.

.. list-table:: Before and after, model (seeds 1 to 500 a level) and RTL (committed case and draws)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Model 4.1 dB
     - Model 4.5 dB
     - RTL 4.1 dB, 13 runs
     - RTL 4.5 dB, 25 runs
   * - Frames lost, release 1.2 / 1.3
     - 305 / 210 of 2,000
     - 223 / 172 of 2,000
     - 11 / 7 of 52
     - 21 / 11 of 100
   * - Lost before the first lock (both releases)
     - 210
     - 172
     - 7
     - 11
   * - Lost after the first lock, release 1.2
     - 95 of 1,290 (90 missed UW, 5 in the search after it)
     - 51 of 1,328 (49, 2)
     - 4 of 32 (4, 0)
     - 10 of 64 (8, 2)
   * - Lost after the first lock, release 1.3
     - 0 of 1,290
     - 0 of 1,328
     - 0 of 32
     - 0 of 64
   * - Packets from unconfirmed frames, release 1.3
     - 0
     - 0
     - 0
     - 0
   * - Bit errors in delivered frames, release 1.2
     - 427 in 3,254,400 (1.3e-4)
     - 210 in 3,411,840 (6.2e-5)
     - 1,681 in 78,720
     - 16 in 151,680 (1.1e-4)
   * - Bit errors in delivered frames, release 1.3
     - 434 in 3,436,800 (1.3e-4)
     - 210 in 3,509,760 (6.0e-5)
     - 1,698 in 86,400
     - 16 in 170,880 (9.4e-5)
   * - Frames with wrong bytes, release 1.3: decoder error events, carrier slips
     - 48, 0
     - 23, 0
     - 4, 2
     - 5, 0
   * - Coasted frames, release 1.3: seen, released, aborted
     - 500, 0, 0
     - 500, 0, 0
     - 13, 0, 0
     - 25, 0, 0
   * - Runs with a lost frame or a wrong byte, release 1.2 / 1.3
     - 
     - 
     - 10 / 9 of 13
     - 14 / 11 of 25

Every delivered frame comes after the first lock, so the bit error figures
are those after the first lock. Every figure of release 1.3 equals the step-0
projection with a verify threshold of 48: no frame lost after the first lock
at either level, 16 bits wrong at 4.5 dB and 1,698 at 4.1 dB in the RTL, and
210 and 434 bits in the model. The frames taken back are the ten at 4.5 dB
and four at 4.1 dB whose unique words scored 55 to 57. They decode clean at
4.5 dB. At 4.1 dB frame 2 of seed 8 (score 57, error rate 0.100) carries a
decoder error event of 17 bits, which is the whole rise from 1,681 to 1,698.

Every coasted frame of these runs is the one that the miss in the tail opens,
after the last frame, and no unique word after the first lock scored below 48.
The tail's coasted frame is never released. The bench ends the stream without
an input gap, so it is not aborted either and stays open at the end of the
run, and ``FRAME_COUNT`` reads 5 in a run that locked on frame 0. The RTL
reports ``UW_LOST`` in none of the 1.3 runs.

What the flywheel does not remove, in the 1.3 runs:

- Frames lost before the first lock: frame 0 in 10 of 25 RTL runs at 4.5 dB
  and frame 1 too in seed 18 (11 frames), frame 0 in 7 of 13 runs at 4.1 dB,
  and 172 and 210 frames in the model's 500 draws. The search still needs
  58. Step 0 gives frame 0 as lost in 11 of 25 runs at 4.5 dB, but that
  figure counts the frames, and the runs are 10 (40%).
- Decoder error events: 5 frames and 16 bits at 4.5 dB (seeds 8, 12, 16, 18
  and 23) and 4 frames and 91 bits at 4.1 dB (seeds 2, 8 twice and 12), each
  confirmed by the reference decoder on the stored soft data. In the model
  they are 23 and 48 frames.
- Carrier slips after the first lock at 4.1 dB, in seeds 2 and 10 as at
  step 0, with 821 and 786 bits wrong. Their frames go out with the gap flag
  clear, and the next unique word finds the new rotation, so no frame is
  lost.

Not exercised by these runs: the release of a coasted frame at an accepted
unique word, its abort at a second miss, ``UW_LOST`` at the third, a relock
while coasting and a halt while coasting. No unique word after the first lock
scored below 48 in the 2,618 model frames and 96 RTL frames after it, so
these paths are left to the bench's flywheel runs.

Release 1.4
-----------

Release 1.4 rolls the flywheel into the sources and gates the ACS array and
the survivor word's holding flops. We ran ``make weak-draws`` (the committed
case and the 24 draws at 4.5 dB on the RTL) and ``make weak-model`` (500
draws at each level) on the sources of f53834b. The figures equal those of
release 1.3:

::

   RTL by the 1.3 rule: 0 of 64 frames lost after the first lock (none); coasted frames 25: 0 released, 0 aborted, 25 open at the end; relocks 0; packets from unconfirmed frames 0
   total: 25 draws, 100 frames, 11 lost (before the first lock 11); after the first lock 0 lost of 64; 5 frames with wrong bytes (decoder error event 5), 8 bytes and 16 bits wrong in 170880 delivered bits; 11 draws with a lost frame or a wrong byte
   Es/N0 4.1 dB: frames lost under the 1.3 rule: 210 of 2000 (before the first lock 210); after the first lock 0 of 1290 (none)
   Es/N0 4.1 dB: decoded, delivered frames: 434 bit errors in 3436800 bits (1.3e-04)
   Es/N0 4.5 dB: frames lost under the 1.3 rule: 172 of 2000 (before the first lock 172); after the first lock 0 of 1328 (none)
   Es/N0 4.5 dB: decoded, delivered frames: 210 bit errors in 3509760 bits (6.0e-05)

The first run of the draws on 14fa60e stopped at 1.37 us in every draw, on
the new assertion that a survivor bank is never written and read in one
cycle. The strobes are unknown before the first reset edge in a four-state
run, and the assertion is now disabled in reset.
