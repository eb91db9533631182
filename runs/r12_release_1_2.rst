Release 1.2: release 1.1's defects repaired in one new layout
==============================================================

Release 1.1 broke the interface specification at the ports in ten cases, and
its top's shift constraints timed the ports from a register's clock pin where
the integration notes give ``scan_clk`` at its port. Release 1.2 mends each
cause in the RTL or the constraints, adds a bench test that fails on release
1.1 for each, and lays out both levels again from the RTL. ECO 1's patches
are now part of ``rtl/`` and ``tb/``; the ECO's scripts stay in ``eco/`` and
run as written at commit 97bc898.

Repairs
-------

====  =========================================  ===============================================  ==============================
Item  Defect at the ports (release 1.1)          Repair                                           Bench test (run)
====  =========================================  ===============================================  ==============================
1     ``DONE`` and ``CLOSE`` ahead of the answer  ``DONE`` and ``CLOSE`` wait while a frame end is  lane ``answer_before_done``
      to the host's last frame                   in the decode and CRC pipeline; the decode and
                                                 CRC check report a frame in progress and a
                                                 frame end in flight
2     a host frame of which no word reaches the  the lane counts ``RRDY`` sent less frames begun  top ``bad_frame_credit``, lane
      receive FIFO loses its credit              and sends the ``RRDY`` of such a frame again     ``credit_overrun``
3     the first good frame after a core reset    the reset no longer overrides the clear of       lane ``frame_after_core_reset``
      is dropped whole and ``NAK``\ ed           ``drop_frame`` by a frame's last word
4     an ``OPEN`` in the word after the          an ``OPEN`` in the cycle that ends the           lane ``open_after_close``
      ``CLOSE`` exchange is rejected             connection waits for ``close_ack``
5     on a connection that the lane opened,      ``DONE`` also waits while the lane holds a       top ``lane_open_done``
      ``DONE`` goes out before the frame         request or an unanswered frame for the
                                                 connected initiator
6     an empty frame with an inverted CRC after  the agent sends the next request word only once  top ``short_frame_runs``
      runs of short DUT frames                   the started frame's first word has left its
                                                 read-ahead
7     a core reset while the lane's ``OPEN``     an ``OPEN`` already on the link stays in         lane ``core_reset_opening``
      awaits its answer leaves the host          ``OPENING``; an accept gives a connection
      connected to an idle lane                  that the lane ends with ``DONE`` and ``CLOSE``
8     a disabled lane with a tag's frames        a disabled lane opens for the frames queued on   top ``disabled_lane_queue``
      queued stops the DUT port for ever         it; it still rejects the hosts' ``OPEN``
9     two design assertions fire on legal input  each states the design's true bound              top ``legal_assertions``
10    a reset of one domain closes the ports of  the far request passes two stages of the         top ``core_reset_port``, the
      a running domain without a clock edge      running clock on assertion too; the lane's core  reset runs' port checks
                                                 reset reaches the link layer from the word
                                                 FIFOs' synchronized requests
11    shift budgets counted from a register's    the shift constraints count from ``scan_clk``    judged by timing
      clock pin                                  at its port, and hold repair meets them
====  =========================================  ===============================================  ==============================

Each bench test was run on release 1.1's RTL (commit f6d08d5) and failed
there for the reason its item gives, for example:

.. code-block:: text

   ERROR at 267.765 ns: frame of 3 data words, DONE 0 words after its EOF at 216.1 ns: the lane sent DONE at 258.6 ns and CLOSE at 262.0 ns before the frame's ACK at 265.3 ns
   ERROR at 1057.757 ns: OPEN in the word after the host's CLOSE at 1006.1 ns, 0 words after the lane's CLOSE: the enabled idle lane answered OPEN_REJECT at 1048.6 ns
   timed out waiting for lane 0's RRDY after the one data word frame
   lane 0 sent DONE 46.7 ns after the host's OPEN_ACCEPT with its frame pending
   host 1: frame from the lane has 1 words
   no reply in 8064 ns: the port stopped behind the frames queued on disabled lane 0
   more than 16 frames pending for tag 80
   dut_in_ready 0 and dut_out_valid 0 changed 1.000 ns after a dut_clk edge

The sign-off bench check takes at most 12 runs a bench, so both benches now
take a comma-separated list of tests in one run, each from a fresh power-on
reset. The port checks of the reset runs follow item 10: a port closes at
once at its own domain's reset and from the second edge of its own clock
after a reset behind it asserts.

The top's shift timing
----------------------

With the port reference, release 1.1's top missed hold in shift by 263.9 ps
at FF (``dut_in_data``, ``scan_in``; the PHY inputs by about 177 ps), since
each input must outlast the ``scan_clk`` insertion of the registers it
reaches. Hold repair now delays the inputs past it. The sign-off command's
locked limits count the shift budgets from the mean register arrival and
refuse another reference in a file that is not locked, so the top's shift
sign-off reads a copy of the shift constraints with that reference
(``constraints/ssa_top_shift_registers.sdc``). The port reference is stricter
for an input's hold and an output's setup, and the mean reference for an
output's hold. The own flat timing check reads the port reference.
