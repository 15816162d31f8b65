Interface
=========

The host sees the appliance through a synchronous 245-style USB FIFO. A byte protocol on it
carries register reads and writes, frames injected by the host, domain resets and exception
frames sent to the host. Every table and counter is reached through one 24-bit register
space. This note gives the pins, the registers, the protocol, and the outcome wherever two
requests can meet on one address or resource.

Top-level ports
---------------

Bank and site of every pin are in :doc:`pins`.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk_25m``
     - in
     - 1
     - 25 MHz oscillator, input of both PLLs
   * - ``rgmii_rxc[7:0]``
     - in
     - 8
     - receive clock of port p, 125 MHz
   * - ``rgmii_rx_ctl[7:0]``
     - in
     - 8
     - RX_DV and RX_ER of port p, DDR
   * - ``rgmii_rxd[31:0]``
     - in
     - 32
     - port p uses ``rxd[4p+3:4p]``, DDR
   * - ``rgmii_txc[7:0]``
     - out
     - 8
     - transmit clock of port p, 125 MHz
   * - ``rgmii_tx_ctl[7:0]``
     - out
     - 8
     - TX_EN and TX_ER of port p, DDR
   * - ``rgmii_txd[31:0]``
     - out
     - 32
     - port p uses ``txd[4p+3:4p]``, DDR
   * - ``sram_a_dq[71:0]``, ``sram_b_dq[71:0]``
     - inout
     - 72 each
     - [63:0] data, [71:64] SECDED check bits
   * - ``sram_a_addr[19:0]``, ``sram_b_addr[19:0]``
     - out
     - 20 each
     - word address
   * - ``sram_a_ce_n``, ``sram_a_we_n``, ``sram_a_adv_ld_n``, ``sram_a_oe_n`` and the same for b
     - out
     - 1 each
     - SRAM control, byte writes tied active on the board
   * - ``sram_a_clk[1:0]``, ``sram_b_clk[1:0]``
     - out
     - 2 each
     - one clock per SRAM chip, 133.33 MHz
   * - ``usb_clk``
     - in
     - 1
     - 60 MHz from the bridge
   * - ``usb_d[7:0]``
     - inout
     - 8
     - FIFO data
   * - ``usb_rxf_n``, ``usb_txe_n``
     - in
     - 1 each
     - receive data available, transmit space available
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - out
     - 1 each
     - FIFO read, write, output enable, send immediate
   * - ``relay[3:0]``
     - out
     - 4
     - relay of segment s, high holds it inline
   * - ``mdc[1:0]``, ``mdio[1:0]``
     - out, inout
     - 2 + 2
     - [0] left PHYs, [1] right PHYs, open drain
   * - ``phy_reset_n[7:0]``
     - out
     - 8
     - PHY reset of port p, open drain
   * - ``led_port_n[7:0]``
     - out
     - 8
     - link and activity of port p, active low. Lit while ``CONFIG[2]`` is set. A frame
       received or sent starts a 32 ms blink, dark for its first 16 ms, when none is running.
       ``LED_CONTROL[0]`` lights it.
   * - ``led_status_n[5:0]``
     - out
     - 6
     - active low: [3:0] relay of segment s inline, [4] both PLLs locked, [5] host active

That is 338 pins. ``LED_CONTROL[0]`` lights every LED.

Register access
---------------

Registers are 32 bits wide at byte addresses with bits [1:0] zero. Bits [23:16] select a
window. Unlisted addresses inside a window read 0 and ignore writes, and so do unlisted bits.
Every reset value is 0 unless a table gives another.

=================  ==================================================================
``addr[23:16]``    Window
=================  ==================================================================
0x00               global: ID, status, time base, relays and watchdog, token buckets, LEDs
0x01               MDIO and PHY resets
0x02               host bridge
0x08 to 0x0F       MAC of port ``addr[18:16]``
0x10 to 0x17       slice A, unit ``addr[19:16]``
0x20 to 0x27       slice B, unit ``addr[19:16]``
=================  ==================================================================

Inside the core the decoder drives one request at a time on the register bus. The addressed
unit answers within 256 core cycles. The decoder itself answers unmapped addresses with 0,
and closes any request left unanswered after 256 cycles with read data 0, so a faulty unit
cannot hang the bridge. Counters are 32 bits, wrap, and are not cleared by reading.

Global window
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000000
     - ``ID``
     - RO
     - 0x434E4601
   * - 0x000004
     - ``SCRATCH``
     - RW
     - any value
   * - 0x000008
     - ``STATUS``
     - RO
     - [0] core PLL locked, [1] transmit PLL locked, [2] slice A table ready, [3] slice B table
       ready, [15:8] receive clock active per port. After a core reset every port reads active
       until its clock has been missing for 2 µs.
   * - 0x000010
     - ``TICK_PERIOD``
     - RW
     - core cycles per time-base tick, reset 100,000,000 (1 s), and 0 stops the time base.
       Values from 1 to 537 are not supported, because a sweep pass can then outlast the
       32,767 ticks that the expiry compare allows.
   * - 0x000014
     - ``NOW``
     - RO
     - [15:0] current tick
   * - 0x000018
     - ``RELAY_ENABLE``
     - RW
     - [3:0] host enable per segment
   * - 0x00001C
     - ``WATCHDOG``
     - W1C, RO
     - [3:0] release latched per segment, [4] core PLL unlock or core clock loss seen, [5]
       transmit PLL unlock or transmit clock loss seen, [7:6] stall seen in slice A, B. All
       are cleared by writing 1, which re-arms a release. [11:8] relay outputs (RO)
   * - 0x000020
     - ``WATCHDOG_LIMIT``
     - RW
     - [15:0] stall limit in ``wd_clk`` cycles, reset 4,840
   * - 0x000024
     - ``EXC_RATE_A``
     - RW
     - slice A exception token bucket: [15:0] tokens added per tick, [31:16] depth, reset
       0x00400040. A write fills the bucket to its depth.
   * - 0x000028
     - ``EXC_RATE_B``
     - RW
     - slice B, same format
   * - 0x000030
     - ``LED_CONTROL``
     - RW
     - [0] all LEDs on

MDIO window
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x010000
     - ``MDIO_CMD``
     - W
     - [31:30] op (01 write, 10 read), [29] side (0 left, 1 right), [25:21] PHY address,
       [20:16] register, [15:0] write data. A write starts a clause 22 transaction, and a
       write while busy is ignored.
   * - 0x010004
     - ``MDIO_STATUS``
     - RO
     - [31] busy, [15:0] data of the last read
   * - 0x010008
     - ``MDIO_DIV``
     - RW
     - [7:0] MDC half period in core cycles, reset 40 (1.25 MHz)
   * - 0x01000C
     - ``PHY_RESET``
     - RW
     - [7:0] a 1 holds that port's PHY in reset, reset 0xFF

Bridge window
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x020000
     - ``BRIDGE_STATUS``
     - RO
     - [0] an exception frame is committed or being sent, [15:8] protocol errors, saturating
       at 255
   * - 0x020004
     - ``EXC_DROPS_A``
     - RO
     - same value as ``DROPS[14]`` of slice A
   * - 0x020008
     - ``INJECTED``
     - RO
     - injection commands answered 0x83, both slices

MAC window
~~~~~~~~~~

Port p has its window at 0x080000 + 0x10000 p. Counters of frames count each frame once, at
the end of the frame, and byte counters count bytes without FCS.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Offset
     - Name
     - Access
     - Fields
   * - +0x00
     - ``RX_FRAMES``
     - RO
     - frames received, good and bad, while receive is enabled
   * - +0x04
     - ``RX_BYTES``
     - RO
     - bytes of those frames
   * - +0x08
     - ``RX_FCS_ERR``
     - RO
     - frames with a bad FCS
   * - +0x0C
     - ``RX_RUNT``
     - RO
     - frames under 64 bytes with FCS
   * - +0x10
     - ``RX_OVERSIZE``
     - RO
     - frames over 1,522 bytes with FCS, stored cut to 1,518
   * - +0x14
     - ``RX_ABORT``
     - RO
     - frames cut by RX_ER, receive FIFO overflow, clock loss or a receive-domain reset
   * - +0x18
     - ``RX_NO_CELL``
     - RO
     - frames dropped because no buffer cell was free
   * - +0x20
     - ``TX_FRAMES``
     - RO
     - frames taken from the transmit stream, those discarded while transmit enable is low
       included
   * - +0x24
     - ``TX_BYTES``
     - RO
     - bytes of those frames, padding included
   * - +0x28
     - ``TX_ABORT``
     - RO
     - frames ended with a bad FCS after a buffer parity error, or cut by a transmit reset
   * - +0x30
     - ``CONFIG``
     - RW
     - [0] receive enable, [1] transmit enable, [2] link up, reset 0x7. Clearing [2] or [1]
       empties the port's egress queue.
   * - +0x34
     - ``PORT_STATUS``
     - RO
     - [0] receive clock active, [1] receive domain in reset. After a core reset every port
       reads active until its clock has been missing for 2 µs.

Slice windows
~~~~~~~~~~~~~

Slice A starts at 0x100000 and slice B at 0x200000. Offsets below are inside the slice
window, and lport is the local port, p % 4.

.. list-table::
   :header-rows: 1
   :widths: 24 16 10 50

   * - Offset
     - Name
     - Access
     - Fields
   * - +0x00000 + 4 (32 lport + class)
     - ``CLASS_TABLE``
     - RW
     - [3:0] path ID, [6:4] first stage, [8] open a connection lookup. 128 entries, reset 0.
       Classes 8 to 10 ignore their entries.
   * - +0x10000 + 4 (16 stage + path)
     - ``PATH_NEXT``
     - RW
     - [2:0] successor of slot ``stage`` (1 to 4) on ``path``, reset 0
   * - +0x20000 to +0x2EFFF
     - classifier tables
     - W
     - boundaries, maps, vectors and actions of both banks, read as 0 (:doc:`classifier`)
   * - +0x2F000
     - ``ACL_BANK``
     - RW
     - [0] active bank
   * - +0x2F004
     - ``ACL_DEFAULT``
     - RW
     - [1:0] action on no match (1 permit, 2 deny, 3 host, 0 acts as deny), reset 1
   * - +0x30000
     - ``TIMEOUT_SYN``
     - RW
     - [14:0] ticks, reset 30
   * - +0x30004
     - ``TIMEOUT_EST``
     - RW
     - [14:0] ticks, reset 7,200
   * - +0x30008
     - ``TIMEOUT_FIN``
     - RW
     - [14:0] ticks, reset 120
   * - +0x3000C
     - ``TIMEOUT_CLOSE``
     - RW
     - [14:0] ticks after RST or the last ACK, reset 10
   * - +0x30010
     - ``TIMEOUT_UDP``
     - RW
     - [14:0] ticks, reset 60
   * - +0x31000 + 16 s
     - ``SERVICE``
     - RW
     - s = 0 to 15. +0 address, +4 [15:0] port, [16] UDP, [31] enable, +8 pool mask of servers
       31 to 0, +C pool mask of servers 63 to 32
   * - +0x32000 + 16 k
     - ``SERVER``
     - RW
     - k = 0 to 63. +0 address, +4 [15:0] port, [23:16] weight, [24] UDP, [31] enable,
       +8 [15:0] MAC[47:32], +C MAC[31:0]
   * - +0x33000 + 4 s
     - ``WRR_STATE``
     - RO
     - [5:0] cursor, [15:8] remaining count
   * - +0x40000
     - ``L2_CTRL``
     - RW
     - [0] learning enable, reset 1. [1] a write of 1 flushes, and it reads 1 until the flush
       has finished.
   * - +0x40004
     - ``L2_MAC_HI``
     - RW
     - [15:0] MAC[47:32] for ``L2_CMD``
   * - +0x40008
     - ``L2_MAC_LO``
     - RW
     - MAC[31:0] for ``L2_CMD``
   * - +0x4000C
     - ``L2_CMD``
     - W
     - [0] local segment, [1] side (0 even port, 1 odd port), [2] valid, [3] static. A write
       installs the entry, or removes it when [2] is 0.
   * - +0x50000 to +0x5003F
     - connection engine
     - RW
     - ``CT_CTRL``, ``CT_STATUS``, ``CT_HOST_KEY0`` to ``CT_HOST_KEY3``, ``CT_HOST_CMD``
       (:doc:`conn_engine`)
   * - +0x60000 + 4 lport
     - ``QUEUE_CAP``
     - RW
     - [9:0] cells, reset 128
   * - +0x60010 + 4 lport
     - ``HIGH_WATER``
     - RW
     - [9:0] cells, reset 64
   * - +0x60020
     - ``FREE_CELLS``
     - RO
     - [9:0] free cells
   * - +0x60030 + 4 lport
     - ``QUEUE_DEPTH``
     - RO
     - [9:0] cells queued

Statistics
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Offset
     - Name
     - Counts
   * - +0x70000 + 4 r
     - ``DROPS[r]``
     - frames dropped with reason r = 1 to 15 (+0x70000 reads 0)
   * - +0x70040
     - ``RECORDS``
     - records granted by the ingress arbiter, injected ones included
   * - +0x70044
     - ``FORWARDED``
     - frames queued on a port, injected ones included
   * - +0x70048
     - ``TO_HOST``
     - frames queued for the host
   * - +0x7004C
     - ``INJECTED``
     - injected records of this slice
   * - +0x70050
     - ``CT_LOOKUPS``
     - lookups opened
   * - +0x70054
     - ``CT_HITS``
     - lookups that found an entry
   * - +0x70058
     - ``CT_INSERTS``
     - inserts closed by the firewall-balancer, placed or not
   * - +0x7005C
     - ``CT_INSERT_FAILS``
     - inserts that failed
   * - +0x70060
     - ``CT_WALKS``
     - displacement walks started
   * - +0x70064
     - ``CT_ECC_CORRECTED``
     - single-bit errors corrected
   * - +0x70068
     - ``CT_ECC_DOUBLE``
     - double-bit errors
   * - +0x7006C
     - ``CT_LOST``
     - records dropped because an SRAM-domain reset lost their lookup
   * - +0x70070
     - ``L2_LEARNED``
     - L2 entries written or moved by learning
   * - +0x70074
     - ``ACL_MATCHES``
     - records that matched a classifier rule
   * - +0x70078
     - ``BUF_NO_CELL``
     - frames of the slice's ports dropped for want of a cell

The exact meaning of the ``CT_*`` counters is in :doc:`conn_engine`.

Host bridge protocol
--------------------

The bridge reads the USB FIFO while ``usb_rxf_n`` is low and writes it while ``usb_txe_n`` is
low. Multi-byte fields go most significant byte first. Addresses are three bytes, the
register's byte address with bits [1:0] ignored.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Host to device
     - Command
     - Answer
   * - ``01 a2 a1 a0 d3 d2 d1 d0``
     - register write
     - ``81`` once the write is done
   * - ``02 a2 a1 a0``
     - register read
     - ``82 d3 d2 d1 d0``
   * - ``03 p l1 l0`` then l bytes
     - inject a frame of l bytes, without FCS, on global port p
     - ``83`` when it became a record, ``C3`` when refused
   * - ``04 m1 m0``
     - reset the domains in mask m
     - ``84`` after every one of them is released

The bridge takes one command at a time and answers every command, in order, before it reads
the next one. The device also sends one unsolicited message:

``90 p c l1 l0`` then l bytes: an exception frame of l bytes received on global port p, with
code c (0 when the path sent it to the host, 1 for a classifier host action). The bytes are
the frame as received, without FCS and without any rewrite.

An exception message is sent only between two whole messages, never inside an answer. The
two slices' exception frames go out whole and alternate when both are waiting, so the order
between slices is free and the order within a slice is egress order.

Details of the commands:

- A register access to the core while the core domain is in reset waits until it is
  released, and then completes.
- An injected frame is refused with ``C3`` when l is 0 or above 1,518, when p is above 7, or
  when its slice has no free cell for it. A refused frame makes no record, and only the
  length and port errors count as protocol errors. All l bytes are read in every case, so the
  protocol stays in step. Frames shorter than 60 bytes are padded with zeros when sent.
- Mask bit p (0 to 7) is receive domain p, bit 8 the transmit domain, bits 9 and 10 the SRAM
  domains of slices A and B, bit 11 the core and bit 12 the host domain. Higher bits are
  ignored, and an empty mask is answered at once. When the mask holds the host domain the
  answer comes from the bridge after its own release.
- Any other first byte is a protocol error. It is counted and dropped, and the next byte is
  read as a new first byte.

Injected frames
~~~~~~~~~~~~~~~

An injected frame becomes a record of class ``CLS_INJECTED`` in the ingress arbiter of the
port's slice, granted in turn with the port records. It goes straight to egress, which
queues it on port p like any forwarded frame, or drops it with ``DROP_QUEUE_CAP`` when the
port's link or transmitter is off or its queue is at the cap. ``INJECTED`` of the slice and of
the bridge count it.

Ordering and concurrency
------------------------

The table lists every place where two requests can meet on one address or resource, with the
outcome. Record order means the order in which the ingress arbiter granted the records.
"Between records" means that the change applies after one record and before the next at the
unit that owns the resource. A record granted after the register write's answer always sees
the new value. A record already inside the slice at that time may see the old or the new one,
and the host cannot choose which. At each unit the change still falls exactly between two
records, which the testbench checks against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests that meet
     - Outcome
   * - host write against a lookup on any table (class table, path tables, timeouts,
       services, servers, queue caps, ``ACL_DEFAULT``, learning enable)
     - The write applies between records at the unit that owns the table. A unit takes a
       record at the clock edge at which its input valid and ready are both high. Counting
       the cycle in which the request reaches the slice's units as cycle 0, every record that
       the unit takes at the end of cycle 0 or later sees the new value, and every record
       taken earlier the old one. The classifier registers the request before it applies it,
       so for ``ACL_DEFAULT``, ``ACL_BANK`` and its row of the path tables the records that it
       takes at the end of cycles 0 and 1 see the old value, and those taken from the end of
       cycle 2 the new one. The owners are the dispatcher for the class table, the slot of
       the row for each path table, the classifier for its window, the firewall-balancer for
       timeouts, services and servers, the L2 switch for its window and egress for the queue
       registers. The dispatcher's copy
       of the service and server endpoints, which chooses the key, takes the same write at
       the dispatcher's own boundary. That boundary is never earlier in record order than
       the firewall-balancer's, so the records between the two are keyed with the old
       endpoints and served with the new tables. A multi-word entry can be seen half
       written, so the host clears an entry's enable bit first and sets it last.
   * - host classifier writes against records
     - The host writes the inactive bank and then flips ``ACL_BANK``. A record uses the bank
       that was active when the classifier accepted it, for every read, so a flip applies
       between records and every record sees one whole rule set. A write to a bank is held
       while records that took that bank still read it. A write to the active bank is a host
       error and records may then see a mix.
   * - two inserts on one bucket
     - The engine chooses an insert's bucket when the insert arrives, in record order, and
       tracks the valid bit and expiry of every bucket written within the credit window. The
       second insert sees the bucket taken and uses its other bucket, a displacement walk or
       fails. The model reproduces the choice.
   * - displacement move against a write-back
     - A write-back follows its entry to the bucket it was moved to after the record's read,
       so the state written is never lost or written into another entry.
   * - expiry against a refresh
     - An entry is expired for a record when its expiry tick, after the commands of all
       earlier records, is older than the record's arrival tick. A refresh by an earlier
       record counts even while it is still on its way to the SRAM.
   * - host delete against a lookup
     - The engine applies the delete between two closes, at a point set by timing, so its
       order against records of that flow in flight, or among the last 15 closes, is free.
       Once ``CT_STATUS[2]`` reads 0 the entry is gone, and the next record of a flow that
       has been idle for 15 lookups misses. The host deletes only such flows when it needs a
       fixed outcome. The engine reads ``CT_HOST_KEY0`` to ``CT_HOST_KEY3`` while it sends
       the delete, so the host must not write them while ``CT_STATUS[2]`` is set.
   * - background sweep against an insert
     - A sweep only reclaims buckets that are already expired, and the insert decides from the
       tracked valid bit and expiry, so a reclaim never changes where an insert goes or
       whether it fails.
   * - L2 learning against a host write of the same entry
     - Both apply between records in record order, and the later one wins, except that
       learning never changes a static entry. A flush applies between records and removes
       every entry that is not static.
   * - counter read against an increment
     - A read takes the whole 32-bit value in one core cycle. An increment in that cycle shows
       in the next read, and no increment is lost. Two counters are never read as one
       snapshot.
   * - injection against forwarding on one port
     - Injected and forwarded frames are queued in record order and never interleave on the
       wire.
   * - domain reset against a transfer
     - A transfer in flight is completed or dropped whole, and a frame is never cut into two.
       The far side closes its port until the handshake ends, so the first transfer after
       the release is either accepted whole or held, never lost.
   * - link-up or transmit enable cleared against frames for that port
     - Frames queued before the change are removed from the queue, later ones are dropped with
       ``DROP_QUEUE_CAP``. The frame on the wire completes.
   * - ``QUEUE_CAP`` lowered below the queue's depth
     - Queued frames stay, new frames are dropped until the depth allows them.
   * - ``WATCHDOG`` re-arm against a new release in the same cycle
     - The release wins and stays latched.
   * - ``MDIO_CMD`` write while a transaction runs
     - The write is ignored.
   * - ``TICK_PERIOD`` write against the running time base
     - The new period starts at the next tick, and ``NOW`` keeps its value.
   * - exception message against a command answer on the USB link
     - Messages never interleave. Which goes first is free.
   * - two slices' frames for the host
     - Whole frames alternate. The order between slices is free.
   * - cell allocation against a free of the same cell
     - A freed cell can be taken from the next cycle on. Nothing is visible at the ports.

Events that depend on timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every decision above is fixed by record order, except these, which depend on how fast queues
drain and on when a reset lands. The testbench reports each one to the reference model for
the record that it hits, and the model checks that its own policy allows it.

- ``DROP_QUEUE_CAP`` of a frame whose queue is at its cap.
- ``DROP_LOOKUP`` of a record whose lookup an SRAM-domain reset lost, or that came while the
  table was not ready.
- A host delete of a flow with records in flight.
- ``CT_ECC_CORRECTED`` and ``CT_ECC_DOUBLE``, which count reads that find an error, so a bad
  word read twice before its scrub counts twice.
- ``RX_NO_CELL`` of a frame that found no free cell, and ``C3`` for an injected frame.
- ``DROP_EXCEPTION`` of a frame that found the host queue full. With a token available this
  is the only host-side drop that depends on timing.
