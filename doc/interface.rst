=========================
Orinoco-TSE interface
=========================

The block ``tse`` has one residual input port, one decision output port, a
configuration ring on its own clock, two clocks with their resets, and scan.
Every output is driven from a register. The function behind the ports is given
in the Orinoco-TSE transform search engine specification.

Release 2.0 behaves at every port, in every cycle, as release 1.2 does. Its
clock gates stop pipeline and accumulator registers inside the block while
they hold no item (specification, section Power of release 2.0), which no
port shows, and every gate passes the clock while ``scan_en`` is high.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, synchronous, active low
   * - ``ring_clk``
     - in
     - 1
     - 
     - ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - ring reset, synchronous, active low
   * - ``res_valid``
     - in
     - 1
     - clk
     - a beat is offered
   * - ``res_hdr``
     - in
     - 1
     - clk
     - the beat is a header
   * - ``res_data``
     - in
     - 64
     - clk
     - header or four residual samples
   * - ``res_ready``
     - out
     - 1
     - clk
     - the intake takes a beat in this cycle if ``res_valid`` is high
   * - ``dec_valid``
     - out
     - 1
     - clk
     - a decision is offered
   * - ``dec_data``
     - out
     - 64
     - clk
     - decision word
   * - ``dec_ready``
     - in
     - 1
     - clk
     - the controller takes the decision in this cycle
   * - ``ring_si``
     - in
     - 1
     - ring_clk
     - serial data into the chain
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     - shift the chain by one bit
   * - ``ring_update``
     - in
     - 1
     - ring_clk
     - copy the configuration part to the core
   * - ``ring_capture``
     - in
     - 1
     - ring_clk
     - load the core's counters into the status part
   * - ``ring_so``
     - out
     - 1
     - ring_clk
     - serial data out of the chain
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - 
     - chain inputs, 0 to 7 on ``clk``, 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - 
     - chain outputs

Both handshakes transfer in a cycle where valid and ready are high at the
rising edge of ``clk``. ``res_ready`` and ``dec_valid`` never depend on the
same cycle's ``res_valid`` or ``dec_ready``. ``res_valid`` acts on the
residual buffer's write enable and ``dec_ready`` on the output queue's pop in
their own cycle, so that every beat and every decision transfers exactly once.
Both outputs are low while ``rst_n`` is low, and ``res_ready`` rises at the
earliest at the second ``clk`` edge that samples ``rst_n`` high, so the first
beat transfers at the third.

Header word
===========

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [1:0]
     - size code
     - 0: 8x8, 1: 16x16, 2: 32x32, 3: rejected
   * - [8:2]
     - QP
     - 0 to 79; 80 to 127 are taken as 79 and counted as a protocol error
   * - [24:9]
     - lambda
     - unsigned, 12 integer and 4 fraction bits
   * - [32:25]
     - tag
     - returned in the decision
   * - [63:33]
     - 
     - ignored

Decision word
=============

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [47:0]
     - cost
     - J of the winner; all ones when none is found
   * - [52:48]
     - index
     - 2 * position + s; 0 when none is found
   * - [53]
     - found
     - 1 when a valid candidate exists
   * - [55:54]
     - size
     - the header's size code
   * - [63:56]
     - tag
     - the header's tag

Decisions leave in the order in which their headers were accepted.

Residual protocol
=================

A CU is one header beat (``res_hdr`` high) followed by N*N/4 residual beats.
The intake takes a header whenever it holds none pending, so ``res_ready`` is
high after the previous CU's last beat unless the pending register is full.
The residual beats of the pending CU then wait, with ``res_ready`` low, until
the admission rule of the specification holds. ``res_ready`` is also low for
one cycle each time the row engine reads the residual buffer that is being
written.

Latency is counted in ``clk`` cycles from the edge at which the CU's last
residual beat transfers to the first edge at which its decision is offered,
with ``dec_ready`` high throughout.

Cases that meet on one resource
-------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Header with size code 3
     - taken and dropped; no decision is issued; the error counter counts it
       once, whatever its QP
   * - Residual beat (``res_hdr`` low) where a header is expected
     - taken and dropped; the error counter counts it
   * - Header beat inside a CU
     - taken as a residual beat of that CU (``res_hdr`` is ignored); the
       error counter counts it once, whatever its bits
   * - Header with size code 0 to 2 and QP 80 to 127, where a header is
       expected
     - taken, and its CU is costed at QP 79 with its decision unchanged;
       the error counter counts it (releases 1.0 and 1.1: not counted)
   * - Header with QP 79 or less
     - no error
   * - Beat offered while ``res_ready`` is low
     - not taken; nothing is counted
   * - Beat or decision at the first ``clk`` edge that samples ``rst_n`` low
     - transfers, since both outputs are still high; the beat's CU is lost
       without a decision, and nothing is counted
   * - Residual sample outside -1024..1023
     - saturated to that range
   * - Row engine read and intake write in one cycle
     - never: ``res_ready`` is low in the cycle of a read
   * - ``ring_update`` while a CU is in the engines
     - the CU keeps the configuration it took at its header; the next
       accepted header takes the new one
   * - Configuration copy and header acceptance in one cycle
     - the header takes the configuration from before the copy
   * - ``res_valid`` at the first or second ``clk`` edge that samples
       ``rst_n`` high
     - not taken, since ``res_ready`` is still low
   * - ``dec_ready`` low
     - the decision is held; the engines stall once the queue and the
       decision stage are full, and no data is lost

Configuration ring
==================

The ring is a shift register of 74 bits, ``chain[73:0]``, on ``ring_clk``.
``ring_so`` is ``chain[0]``. At each rising edge with ``ring_shift`` high,
``chain`` takes ``{ring_si, chain[73:1]}``, so a bit shifted in appears at
``ring_so`` after 74 shifts, and a full read or write is 74 shifts.

.. list-table:: Register map
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Access
   * - [15:0]
     - decision count: decisions transferred, modulo 2**16
     - 0
     - status, loaded by capture
   * - [31:16]
     - error count: protocol errors since the last capture, saturating
       at 65,535 (release 1.0: since the last core reset, modulo 2**16)
     - 0
     - status, loaded by capture
   * - [49:32]
     - enable[17:0], one bit for each candidate index
     - all ones
     - configuration
   * - [57:50]
     - offset F for 8x8 CUs
     - 43
     - configuration
   * - [65:58]
     - offset F for 16x16 CUs
     - 43
     - configuration
   * - [73:66]
     - offset F for 32x32 CUs
     - 43
     - configuration

Commands
--------

``ring_update`` and ``ring_capture`` are sampled at the rising edge of
``ring_clk`` and act once per cycle in which they are high and their
handshake is idle.

* Update: ``chain[73:32]`` of that edge, before any shift of the same edge, is
  copied into the shadow, and the update handshake starts. The core copies the
  shadow into its active configuration, unless it is in reset.
* Capture: the core copies its two counters into the hold register and
  restarts the error count from the errors of that cycle, as the
  specification gives in section Status counters. When the acknowledge
  reaches the ring, ``chain[31:0]`` takes the hold register at one edge; a
  shift in that same cycle is lost for the whole chain.
* Update and capture in the same cycle start both handshakes, which run
  independently.
* A command whose handshake is busy is ignored.
* A controller leaves the command spacing of the Orinoco-TSE transform search
  engine specification (section Command spacing) between a command and the
  next command or shift, and after a ring reset. It holds when ``clk`` runs at
  least as fast as ``ring_clk``.
* While ``ring_rst_n`` is low the commands and shifts are ignored and
  ``ring_so`` is low.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 4 ``clk`` cycles
     - core pipeline, buffer flags, counters, active configuration (to the
       defaults), decision queue
     - macro contents, the ring, the hold register
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - chain (configuration to defaults, status to 0), both requests, and
       with them a capture not yet shifted out
     - the shadow, the core's active configuration

A reset of one domain alone leaves the other running. A CU cut by ``rst_n``
is lost without a decision.
