Interface
=========

This document lists what is seen at the ports and registers of ``pulse_sequencer``. Cycle numbers count edges of the named clock. Where two requests can meet on one address or resource, the outcome is given in the last section.

The block's clock gates are not visible at this interface. Release 1.1 added a gate for the configuration registers and a write-clock gate for each stream buffer, and it adds nothing to this document: every port, register and cycle given here is the same as in release 1.0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     - west, center
     - 900 MHz core clock from the chip PLL
   * - ``core_rst_n``
     - 1
     - in
     - async
     - west
     - core reset, active low
   * - ``lnk_clk``
     - 1
     - in
     -
     - west
     - 625 MHz link clock
   * - ``lnk_rst_n``
     - 1
     - in
     - async
     - west
     - link reset, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - south
     - 100 MHz register ring clock
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - south
     - ring reset, active low
   * - ``stream_tdata``
     - 64
     - in
     - lnk_clk
     - west
     - instruction word
   * - ``stream_tdest``
     - 5
     - in
     - lnk_clk
     - west
     - qubit of the word
   * - ``stream_tvalid``
     - 1
     - in
     - lnk_clk
     - west
     - word valid
   * - ``stream_tready``
     - 1
     - out
     - lnk_clk
     - west
     - the slice takes a word in this cycle if ``stream_tvalid`` is high
   * - ``drive_0_i``, ``drive_0_q``
     - 14 each
     - out
     - core_clk
     - east
     - drive line 0 sample, two's complement
   * - ``drive_1_i``, ``drive_1_q``
     - 14 each
     - out
     - core_clk
     - east
     - drive line 1 sample, two's complement
   * - ``meas_valid``
     - 32
     - in
     - core_clk
     - east
     - result valid, one bit for each qubit
   * - ``meas_result``
     - 32
     - in
     - core_clk
     - east
     - result value, one bit for each qubit
   * - ``ring_in_data``
     - 8
     - in
     - ring_clk
     - south
     - ring byte from the previous node
   * - ``ring_in_frame``
     - 1
     - in
     - ring_clk
     - south
     - high for the eight bytes of a frame
   * - ``ring_out_data``
     - 8
     - out
     - ring_clk
     - south
     - ring byte to the next node
   * - ``ring_out_frame``
     - 1
     - out
     - ring_clk
     - south
     - high for the eight bytes of a frame
   * - ``scan_en``
     - 1
     - in
     - any
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - 1
     - in
     - static
     - south
     - test mode, 0 in functional mode
   * - ``scan_in``
     - 10
     - in
     - per chain
     - south
     - chain inputs
   * - ``scan_out``
     - 10
     - out
     - per chain
     - south
     - chain outputs

Every input is registered at the port and every output comes from a register. Timing budgets at the ports are in the constraints (``flow/constraints``).

Stream port
~~~~~~~~~~~

A word is taken at a lnk_clk edge at which ``stream_tvalid`` and ``stream_tready`` are both high. ``stream_tready`` is low while the two-word queue could not take another word, and from the first lnk_clk cycle after either ``core_rst_n`` or ``lnk_rst_n`` falls until the lnk side has left its buffer reset. Words of one qubit are played in the order in which they were taken.

Drive lines
~~~~~~~~~~~

Each drive port carries one sample per core_clk cycle. Its value and timing are given by the pulse pipeline and sample arithmetic of the specification. With no pulse playing the value is zero.

Measurement port
~~~~~~~~~~~~~~~~

Each ``meas_valid`` bit high for one cycle adds one to its qubit's result count and makes ``meas_result`` of that bit the qubit's latest result. A bit high for several cycles counts once for each cycle.

Register ring
-------------

Frames
~~~~~~

A frame is eight bytes on consecutive ring_clk cycles with ``frame`` high. Between frames ``frame`` is low and the data byte is zero.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - ``op[7:6]``, ``hop[5:0]``
   * - 1
     - address bits 7:0
   * - 2
     - address bits 15:8
   * - 3 to 6
     - data bits 7:0, 15:8, 23:16, 31:24
   * - 7
     - status

.. list-table::
   :header-rows: 1

   * - ``op``
     - Frame
   * - 0
     - ignored and forwarded unchanged
   * - 1
     - write request
   * - 2
     - read request
   * - 3
     - response

A request with ``hop`` 0 is for this slice. It is taken off the ring and answered by a response frame with ``hop`` 0, the same address, the written or read data, and the status. A request with ``hop`` above 0 is forwarded with ``hop`` one less. A response is forwarded unchanged. A forwarded byte is on ``ring_out_data`` in the ring_clk cycle after the one in which it is on ``ring_in_data``. The response to this slice's own request starts no earlier than the cycle after the request's last byte arrived, and only when no frame is being forwarded. No frame may reach ``ring_in`` while the slice sends its own response. The master must wait for each response before it sends the next request.

After ``ring_rst_n`` the node ignores a frame that is under way when it leaves reset, to its end. A frame is under way when ``ring_in_frame`` is high in the last cycle of the reset, the cycle before the second ring_clk edge after ``ring_rst_n`` rises, and the node then takes and forwards nothing until ``ring_in_frame`` is low. With ``ring_in_frame`` low in that cycle, a frame that starts in the cycle that the second edge starts, or later, is taken or forwarded as usual.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - core in reset, the access was not performed
   * - 2
     - unmapped address
   * - 3
     - refused, a library access while the sequencer runs or an engine is busy

A read answered with status 1, 2 or 3 returns zero, and the response to a write carries the written data.

Ring-node registers
~~~~~~~~~~~~~~~~~~~

These registers live in the ring node and answer while the core is in reset. A write to a read-only register is ignored and answered with status 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``0xFF00``
     - ``RING_ID``
     - read
     - ``0x50530001``, of which bits 7 to 0 are the revision field (1)
   * - ``0xFF01``
     - ``RING_STATUS``
     - read
     - bit 0 the core-in-reset flag, bit 1 the last core access ended with status 1

The revision field counts metal-only fixes of the slice. Release 1.2 reads 1. Each bit comes from a pair of tie cells in the ring node, and a metal fix raises the field by moving bits to the other cell of their pairs, with no new cell, so that firmware can tell which fix a part carries. Bits 31 to 8 never change.

Core registers
~~~~~~~~~~~~~~

Addresses are word addresses. Unlisted bits read as zero and ignore writes. A write to a read-only register (``STATUS``, ``REFUSED_WRITES``, ``RESULT_WAIT``, ``RELEASED``, ``DROPPED`` and ``RESULTS``) is ignored and answered with status 0. Reset values apply after ``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x0000``
     - ``CONTROL``
     - read, write
     - 0
     - bit 0 ``run``: the arbiter may release events
   * - ``0x0001``
     - ``LEAD``
     - read, write
     - 12
     - lead subtracted from ``start`` at head load, 32 bits
   * - ``0x0002``
     - ``QUBIT_ENABLE``
     - read, write
     - 0
     - bit ``q`` enables qubit ``q``
   * - ``0x0003``
     - ``DRIVE_MAP``
     - read, write
     - 0
     - bit ``q`` is qubit ``q``'s drive line
   * - ``0x0004``
     - ``STATUS``
     - read
     - 3
     - bit 0 every engine idle and the arbiter pipeline empty, bit 1 library writes accepted now
   * - ``0x0005``
     - ``REFUSED_WRITES``
     - read
     - 0
     - refused library writes, 16 bits, stops at ``0xFFFF``
   * - ``0x0006``
     - ``RESULT_WAIT``
     - read
     - 0
     - bit ``q``: the head is a branch whose result count is not reached
   * - ``0x0007``
     - ``FLUSH``
     - read, write
     - 0
     - write: qubit number in bits 4:0 to flush; read: qubits whose flush is running
   * - ``0x0008``
     - ``RELEASED``
     - read
     - 0
     - released events, 32 bits, wraps; an event counts from the second cycle after its release (stage 3)
   * - ``0x0009``
     - ``DROPPED``
     - read
     - 0
     - dropped branches, 32 bits, wraps; a branch counts from the third cycle after it is dropped
   * - ``0x000A``
     - ``TIME``
     - read, write
     - 0
     - read: ``T`` in the access cycle; write: ``T`` takes the value in the next cycle
   * - ``0x0010`` + ``n``
     - ``SLOT[n]``
     - read, write
     - 0
     - bits 7:0 start address, bits 15:8 length (duration minus one)
   * - ``0x0100`` + ``q``
     - ``FREQUENCY[q]``
     - read, write
     - 0
     - 24-bit frequency word
   * - ``0x0200`` + ``q``
     - ``OFFSET[q]``
     - read, write
     - 0
     - 24-bit frame offset
   * - ``0x0300`` + ``q``
     - ``RESULTS[q]``
     - read
     - 0
     - bits 15:0 result count, bit 16 latest result
   * - ``0x1000`` + ``a``
     - ``LIBRARY``
     - read, write
     -
     - write: word ``a`` (0 to 255) of every library; read: word ``a`` of engine 0
   * - ``0x1000`` + ``256e`` + ``a``
     - ``LIBRARY``
     - read, write
     -
     - write: as above; read: word ``a`` of engine ``e``, for ``e`` below ``ENGINES``. Higher engine numbers are unmapped.

A library access is accepted only while ``STATUS`` bit 1 is 1. The library has no reset, so a library read before its first write returns an undefined value.

Outcomes of meeting requests
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A buffer write and a buffer read of one slot
     - Cannot meet. The core reads a slot only after the write pointer that covers it has crossed, and the write pointer is published one lnk_clk cycle after the word is written.
   * - A buffer write into a full buffer
     - The word waits in the queue. Later words wait behind it.
   * - A library write while an engine reads
     - Cannot meet. The write is refused unless ``run`` is 0, the arbiter pipeline is empty and every engine is idle. A refused write is counted.
   * - A ring write during a release
     - Order is fixed: a register written in cycle ``c`` is seen from cycle ``c + 1``. ``LEAD`` and ``SLOT`` are taken at head load, ``DRIVE_MAP`` at stage 3, ``QUBIT_ENABLE`` and ``run`` at stage 1.
   * - Two heads with one release time
     - The lower qubit index is released first. The other follows in a later cycle and plays late by the difference.
   * - Two heads due while one engine is free
     - The earlier release time wins, then the lower qubit index. The other waits for an engine.
   * - A result and a branch in one cycle
     - A result at the port in cycle ``m`` is seen by eligibility from cycle ``m + 3``. A branch whose stage-1 cycle is ``m + 2`` or earlier does not see it. A newer result never drops a branch that was eligible in the cycle before.
   * - Two branches on one result
     - Both use it. Each compares its own awaited count with the result count.
   * - A frame change and a frequency write to one qubit
     - Independent registers. Both take effect.
   * - A frame change and an offset write to one qubit in one cycle
     - The offset becomes the written value plus the change.
   * - A flush and a release of the same qubit in one cycle
     - The release wins and the pulse plays. The flush then clears the next head.
   * - A flush of a qubit whose head was eligible in either of the two cycles before its release
     - The head is in the arbiter pipeline, so the release wins and the pulse plays.
   * - A ``TIME`` write while events wait
     - Every head is compared with the new time from the cycle after the write. Release times are not moved, except that a release time taken from E stays at the end of the pulse in progress.
   * - Two accesses from the ring
     - Cannot meet. The master waits for each response.
   * - A ring access during ``core_rst_n``
     - Answered with status 1 by the ring node. A core access already pending ends with status 1.
   * - A ring access during ``ring_rst_n``
     - Abandoned. The core completes an access that it had started and then waits for the request to fall.
