..
   ============================================================
   r006_top_signoff.rst
   First full sign-off run of the top
   ============================================================

========================================
R006: Top Sign-Off Run
========================================

1 Run
=====

The sign-off command ran every check on the top routed at commit 7e8ce5c,
with the six partitions taken from their routed views and GDS, and the
virus run of the top's testbench as the power workload. It took about an
hour.

2 Result
========

Lock, size, design, bench, crossings, coverage, placement, gatesim,
mutants, power, parasitics, corners, grid, lvs, macros, drc, exceptions,
constrained, clocks and sdc passed. The failures are listed below::

  FAIL structure   fail latch: 48 latches not listed ...: scan_lockup_0_0 ...
                   fail constant_output: 4 constant outputs ...: axi_bresp[0] ...
                   fail unread_input: 8 unread inputs ...: axi_araddr[0] ...
  FAIL equiv       fail macros: 48 of 1980 macro inputs differ ...: u_engine5/scan_in[0] ...
  FAIL electrical  fail slew/func/SS: 16 pins over; worst scan_en_tree_1_1/A 0.4033 ns (at most 0.32)
  FAIL slack       fail setup/func/SS: -0.029407 ns ..., ch0_wr_req_ready to u_write_crossbar...u_pin.out_data[22]
                   fail hold/shift/FF: -0.035347 ns ..., axi_awvalid to u_reg_block.awvalid_q
  FAIL ir          fail drop/VDD: 14.208 % (at most 1.8), 99.5 mV at u_engine0 (270.432, 438.768)
                   fail drop/VSS: 11.432 % (at most 1.8), 80 mV at u_engine2 (270.432, 278.64)

3 Diagnosis and fixes
=====================

The latches are the lockup latches of the chains, the constant outputs are
the OKAY responses and the unread inputs are the byte offset and strobes
that the interface specification ignores; all are listed under
``[[allow]]`` with their reasons (commit 3e6bda2).

The partitions' scan inputs were driven by lockup latches in functional
mode while the RTL ties them low. An AND gate opened by ``scan_en`` now
sits behind each lockup latch (commit 4ed97e5).

The scan enable tree was left out of repair because ``scan_en`` is held
by case analysis; placement now lifts the case while it repairs. The
AXI4-Lite inputs in shift mode counted from the core clock although their
registers sit behind the divider's gate; they now count from the register
domain (commit 8712a31). The setup miss on the write channels' ready is
open; the ECO stage of commit 79c2076 did not clear it in the next build
(-29.3 ps).

The drop is not spread over the partition. The command's current file
shows each partition's whole current entering at one node at its centre,
where three M6 straps carry about 6.6 mA each towards it::

  M6,268.9280,434.4480,M6,270.4320,434.4480,6.618e-03
  M6,268.9280,443.0880,M6,270.4320,443.0880,6.603e-03
  M6,268.9280,438.7680,M6,270.4320,438.7680,6.037e-03

A partition draws its current through all of its M6 pin shapes, so the
point load overstates the drop. The item is open, with a stand-in check
that spreads each partition's current over its pins still to be written.

4 Not run
=========

The fixes above were not yet taken through a second full run of the top.
