..
   ============================================================
   r016_mutants.rst
   Tests for the surviving mutants of both levels
   ============================================================

=========================================
R016: Tests for the Surviving Mutants
=========================================

1 Runs
======

The function groups of the sign-off command
(``--only lock,design,bench,coverage,mutants``) ran at both levels before
and after the bench changes below. The first runs drew the same mutants
and left the same survivors as the full runs R014 (partition) and R013
(top). No mutant caught before survived after the changes, and every run
passes with no mutant on. The bench takes about 1.3 s for all partition
runs and 6.5 s for all top runs, against the 40 s allowed.

The table below gives the counts, as caught of drawn.

============ ================= ================= ================= =================
Level        All, before       Control, before   All, after        Control, after
============ ================= ================= ================= =================
merge_engine 27 of 30          19 of 20          28 of 30          19 of 20
merge_top    26 of 30          16 of 20          27 of 30          18 of 20
============ ================= ================= ================= =================

2 Changes
=========

Only the benches, the cases and their generator changed; the RTL did not.

- Partition survivor 0 (``run_fetcher.sv:607``, a slot-select bit stuck
  at 1): the ``one_lane`` run now plays its job again with the long run on
  each lane in turn and 90% of read-request cycles refused, and each pass
  must end within 9,500 cycles. The design takes 8,633 to 8,845 cycles,
  the mutant 12,762 on lane 2.
- Top survivor 101 (``block_packer.sv:350``, ``field_go`` stuck at 1): the
  channel model refuses a set share of write slots, and the ``basic`` run
  ends with six jobs written with 85% of write slots refused, which stops
  every packer in the middle of a block.
- Top survivors 4 (``block_encoder.sv:213``, a carry term stuck at 1) and
  105 (``run_fetcher.sv:648``, bit 15 of the next-unit sum): a new case
  ``top_carry`` holds key pairs whose difference borrows through 32 equal
  bits, for every top bit from 32 to 62, and every run of every engine
  crosses its own multiple of 2^17 units. The ``order`` run ends with it on
  all six engines.

3 Survivors
===========

3.1 Equivalent
--------------

For each mutant below, no input sequence from reset that the interface
allows changes an output.

- Partition 4 (``read_staging.sv:211``, ``head_known[3]`` stuck at 1):
  ``head_known`` is 0 only for an empty bank or for a tag that names no
  lane. Every tag on the read response port comes from the engine's own
  requests and names a lane below ``FAN_IN``; any other tag is a protocol
  error whose effect the interface leaves undefined. While a bank holds an
  entry, ``head_lane`` holds its head's lane.
- Partition 100 (``lane_decoder.sv:232``, lane 1's ``read_field`` without
  its reset): reset lasts at least 16 cycles. ``front_active`` clears at
  the first reset edge and holds ``field_pick`` low, so ``read_field``
  fills with zeros within three cycles. The field queue's word registers
  keep stale data, but its count is zero after reset and the first push
  overwrites the word before any read.
- Top 2 (``run_fetcher.sv:543``, engine 2's ``queue_count``, bit 2 of the
  decrement inverted): the count feeds only ``lane_room``, which then
  fails to fall after the fourth queued descriptor. The dispatcher never
  sends an engine a job while it has four outstanding, so at most four
  descriptors a lane are ever queued.
- Top 10 (``skid_buffer.sv:57``, engine 0's read-request slice resets
  ``ready_q`` to 1): the slice and the fetcher take reset from one
  register and leave it on the same edge. During reset and in the first
  cycle after it the fetcher's request valid is 0, so the higher ready
  takes nothing, and from the next edge on both versions agree.
- Top 104 (``lane_decoder.sv:228``, engine 3 lane 3, ``front_active``
  stuck at 1 in ``head_start``): ``head_more`` is 0 whenever
  ``front_active`` is 0. Both are set at a run's start; ``head_more``
  clears when the last block's header is read, before ``front_active``
  falls, and is set again only at the next run's start.

3.2 Not reached
---------------

These survive with no test that catches them and no proof that they are
equivalent. They are listed as weaknesses.

- Partition 19 and top 109 (``read_staging.sv:70``, bank 3 entry 7 written
  every cycle): data is corrupted only when bank 3 holds all eight beats
  with its write pointer on entry 7. Banks fill in rotation and each lane
  drains one word a cycle, so with at most 32 beats in flight a bank must
  take about 29 arrivals in a row to run eight ahead while its head waits.
  Every run peaks at six beats a bank, and a response order that gave one
  lane every fourth beat reached five. A test needs a response order that
  has not been found.
- Top 27 (``write_crossbar.sv:95``, channel 0's next-entry match for
  engine 1 forced to 0): its only effect is one idle cycle before channel
  0 takes engine 1's next beat. Put into a copy of the RTL, it gave the
  same cycle counts as the design in ``basic``, ``busy``, ``random``,
  ``virus`` and ``sustained``. Catching it needs a cycle-exact reference of
  the crossbar.

4 Bench findings
================

With 90% of channel cycles stalled, the unchanged design fails the top
bench's check of 16 reads in flight an engine. That check counts requests
with a beat still outstanding, while the interface limits an engine's
outstanding beats to 32, so 17 requests each partly answered is legal.
The new runs stay below that load; the check is left as it stands and
listed here as a weakness of the bench.
