Verification
============

The testbench ``l4lb_tb`` (``tb/l4lb_tb.sv``, with its package ``tb/l4lb_tb_pkg.sv``) drives
``l4lb_rewrite`` as ``dut`` through its ports alone and checks every head that leaves. It is
written from :doc:`interface`, not from the RTL. Its scoreboard is a SystemVerilog model of the
lookup, member select, DNAT with its checksum updates, the outer headers, the output layout and
``out_desc``. The model keeps its own copy of every table and applies each write in slot order.

Running the bench
-----------------

Run every bench run in Verilator and in the simulator from the project root:

.. code-block:: sh

   tb/run_bench.sh                  # both simulators, every run in tb/runs
   tb/run_bench.sh --verilator flip # one run, Verilator only
   tb/run_bench.sh --release 1.1    # release 1.1 on build/rtl_1_1/rtl

Each run prints its progress, its figures and, as its last line, ``BENCH PASS`` or
``BENCH FAIL``. Logs are written to ``build/tb/logs``, or to ``logs`` in the folder that
``BENCH_BUILD`` names when you set it. The sources are ``rtl/files.f``, the
project's own SRAM models in ``sim/macros`` and the clock-gate model in ``sim/cells``. The
simulator is called through ``tools/simulate.sh`` and runs four-state. ``--release 1.1`` adds
``+release=1.1`` to every run and takes the RTL from the patched copy that the build makes in
``build/rtl_1_1/rtl``, and ``--release 2.1`` adds ``+release=2.1`` with the RTL of
``build/rtl_2_1/rtl``. ``BENCH_RTL`` names another RTL folder, so that you can run the 1.1 bench
on the 1.0 RTL with ``BENCH_RTL=rtl``.

Release 3.1 is an ECO, so ``tb/`` stays the bench of the earlier releases and the 3.1 bench is a
patch, ``eco/udp_source_port_tb.patch``. ``make tb-3-1`` copies ``tb/`` to ``build/tb_3_1`` and
applies it, and does so again whenever either changes. Run the copy from the project root:

.. code-block:: sh

   make tb-3-1
   build/tb_3_1/run_bench.sh --verilator --release 3.1 source_port

``--release 3.1`` takes the RTL from ``build/rtl_3_1/rtl``. The copy writes its logs to
``build/tb_3_1/work`` unless ``BENCH_BUILD`` names another folder, and it runs every release that
``tb/run_bench.sh`` runs.

The 3.2 bench adds the table-write tests of ``eco/table_write_tb.patch`` on top of the 3.1 bench.
``make tb-3-2`` builds it in ``build/tb_3_2``. ``--release 3.2`` takes the RTL from
``build/rtl_3_2/rtl`` and expects the 3.1 function, and ``--members N`` sets the pool size of the
RTL under test (the define ``TB_MEMBERS``, 16 when it is not given):

.. code-block:: sh

   make tb-3-2 rtl-3-2
   build/tb_3_2/run_bench.sh --verilator --release 3.2 --members 12 write_reset write_order write_hitless

``make bench-mend`` runs the three tests on the 3.2 RTL with ``MEMBERS`` at 16 and 12, and ``make
bench-mend-unmended`` runs them on the 3.1 RTL, which has both faults that the 3.2 mend removes, and
passes only if each of them fails there with its fault's message.

A run is selected by ``+test=NAME``, or by a list such as ``+test=vectors,icmpv6`` whose tests run
one after the other in one simulation, and may take ``+seed=N`` (default 1) and ``+release=1.1`` or
``+release=2.1`` (default 1.0, see `Releases`_). ``+period_ns`` sets the
``clk`` period (default 0.909). ``pclk`` runs at 10.007 ns, so that its phase walks across
``clk`` during every run. ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0. A watchdog
ends a run that has not finished after 400 us of simulated time for each test in it.

How the bench checks
--------------------

Inputs are driven on the falling edge of their clock, and outputs are read there too, so the
bench knows at each rising edge which transfers happen. Every head carries a sequence number in
bytes 6 to 9 of its source MAC address, which the messages quote.

The scoreboard computes a head's expected output when the head is accepted. A table write is
open from the start of its GO access until BUSY reads 0 again. A head accepted while a write is
open may see the table before or after that write, because the bench cannot see the slot. The
bench then expects either output and holds the heads to the slot order: once one head has shown
the new contents, no later head may show the old ones.

.. list-table:: Checks made in every run
   :header-rows: 1

   * - Check
     - Rule
   * - Output
     - ``out_data`` and ``out_desc`` equal the model for every head, in acceptance order, with no head lost or repeated
   * - Hold
     - While ``out_valid`` is high and ``out_ready`` low, ``out_valid``, ``out_data`` and ``out_desc`` do not change
   * - Latency
     - A head whose flight had ``out_ready`` high throughout, from 16 cycles before acceptance, leaves exactly 12 cycles after acceptance
   * - Back-pressure
     - After a full pipeline sees ``out_ready`` fall, at most two heads are accepted at later edges until ``out_ready`` rises
   * - Core reset
     - ``in_ready`` and ``out_valid`` are 0 at edges k+2 to r+1, and ``in_ready`` is 1 at edge r+2. Heads in flight at k+2 are dropped.
   * - APB reset
     - ``apb_pready`` is 0 at ``pclk`` edges k+2 to r+1. Outside a reset no access waits.
   * - Writes
     - GO is answered without ``apb_pslverr`` and BUSY reads 1 after it

The figure ``latency_cycles`` is the longest latency of any head in the run, counted from the
edge that accepted it to the edge after which ``out_valid`` shows it. Edges at which
``out_ready`` was low, from three cycles before acceptance on, are not counted. The workload run
also prints ``heads_per_kcycle``, the heads accepted per 1,000 cycles less one cycle for every
table write, and ``cycles``, the length of the run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it covers
     - Review finding
   * - ``workload``
     - ``out_ready`` held high and ``in_valid`` held high from reset. The tables are written under traffic, then DIP rewrites, a pool written to the inactive version with FLIPs, new VIPs and configuration changes in mid-traffic. Hits of every encapsulation type, way 1 hits, a key held in both ways, unsupported type, misses. ``in_ready`` may fall only once for each table write. Measures throughput and latency, and gives the activity for power.
     - R9
   * - ``backpressure``
     - Stalls of 1, 2 and 5 cycles after gaps of 1 to 15 cycles, so that each starts at every pipeline phase, then random stalls with DIP, pool, FLIP and VIP writes in mid-traffic. ``in_valid`` is held high, then offered 60% of the time. Neighbouring heads use different VIPs, pools and DIP banks, and every write slot lies directly behind a head.
     - R1, R2
   * - ``flip``
     - Two VIPs on one pool. The inactive version is written in mid-traffic and one VIP is flipped, so only that VIP changes version. A repeated FLIP and a FLIP to the current version change nothing, and a FLIP of an entry that is not valid leaves it missing. A DIP written as all ones is rewritten with zeros, and a VIP entry of all ones is re-keyed at the same index, so no old bit may remain.
     - R3, R10
   * - ``vectors``
     - Every vector of ``tests/cases/rewrite_vectors.hex`` (count in ``rewrite_vectors.count``) from the reference model, each after its table writes. The design's output and the bench's own model are both compared with the vector.
     - R4
   * - ``checksum``
     - DNAT behind 14, 18 and 22 bytes of L2 for IPv4 TCP, UDP and ICMP and IPv6 TCP, UDP and ICMPv6. IPv4 header lengths of 5 to 15 words move the L4 checksum from the head to beyond it. Checksums that update to 0, UDP checksums of 0 over IPv4, fragments, IPv6 extension headers, IHL below 5, and heads whose destination differs from the descriptor's. Heads built with valid checksums must verify again after the rewrite, which checks the model. With ``+release=1.1`` the ICMPv6 heads carry valid and given ICMPv6 checksums, and those must verify too.
     - R4
   * - ``members``
     - Member counts 0, 1, 16, 17 and 31, total weights 0, 1 and 32,767, weights that are not increasing, and a base that wraps from 1,023 to 0. Flow hashes 0x0000, 0x0001, 0x7FFF, 0x8000, 0xFFFE and 0xFFFF, made by a search over the source port.
     - R5
   * - ``apb_reset``
     - GO as the first access after reset, the read-back and reset value of every register, ignored address bits, unmapped addresses, reserved targets, and the BUSY rules with the pipeline stopped. Then, with ``out_ready`` low, GO for a DIP write A, an APB reset 0 to 20 ``pclk`` cycles later, and a write B that is refused while BUSY reads 1 and repeated after. B must be in effect and A whole or absent.
     - R6, R12
   * - ``core_reset``
     - A core reset alone in mid-traffic, with ``out_ready`` high and with the pipeline stopped, and a head accepted at edge r+2. An APB write open across a long core reset, with BUSY read as 1 during it. A short core reset at eight points of a DIP[5] write's handshake, with ``out_ready`` high and low, followed by a DIP[6] write. DIP[5] must hold its own data.
     - R6, R11
   * - ``apb_reset_traffic``
     - An APB reset alone in mid-traffic. Traffic goes on with no gap, and an access completes in the first cycle after the reset. Then APB resets 0 to 16 ``pclk`` cycles after a GO, under traffic, where the write must be performed whole or not at all.
     - R6, R11
   * - ``families``
     - Every L2 length code and L3 type with hits of each encapsulation type, misses, non-IP heads and reserved codes. Short packets, packet lengths of 63 to 65 bytes and lengths that wrap past 65,535 with an outer header.
     - R4, R5
   * - ``vip_sweep``
     - Every VIP index in both ways, in both states of the valid bit. A random key is searched to each index (its port's low byte is chosen so that the CRC-8 lands there) and written to way 0 valid, then valid 0, then to way 1 valid, then valid 0. Four heads with the key follow each write. The first and third must hit that way, or miss while the key is still in the macros. The second and fourth make no lookup (non-IP, L2 code 3 or IHL below 5) and must leave as NOT_IP. Way 0 entries point at pool version 0 and way 1 entries at version 1, so the DIP shows which way hit. At indices 0x00, 0x33, 0x50, 0x66, 0x99, 0xCC and 0xFF both ways are valid at once, and way 0 must win until it is cleared. The run ends with traffic on eight way 1 VIPs, half of it heads that make no lookup, under random stalls and with VIP writes in mid-traffic.
     - R3
   * - ``icmpv6``
     - Every vector of ``tests/cases/icmpv6_vectors.hex``, or of ``icmpv6_vectors_1_1.hex`` with ``+release=1.1``, as in the ``vectors`` run: ICMPv6 echo requests and error messages at every L2 length, checksums that update to 0x0000, protocol 58 and ICMP over IPv4, ICMPv6 behind a hop-by-hop header and under both encapsulations. Two pairs of heads are sent while ``out_ready`` is held low and must leave on consecutive cycles: ICMPv6 and then UDP with a VIP and a DIP write between them, and UDP and then ICMPv6 accepted on consecutive cycles with no write between them.
     -
   * - ``outer_tos``
     - Release 2.1. Each of the inner bytes 0x00, 0xFF, 0x01 (ECT(1)), 0x02 (ECT(0)), 0x03 (CE), 0xB8 and 0xFC behind each L2 length, under encapsulation types 1 and 2 over inner IPv4 and IPv6 heads, between DNAT, miss and no-lookup heads. Inner IPv4 heads with options, and version nibbles that disagree with ``l3_type``. Outer IPv4 headers whose checksum sum carries out of bit 15 only because of the inner byte, and one whose checksum comes out 0x0000, made by a search over ``CONFIG``. A type change of a VIP in mid-traffic, and a core reset and an APB reset each alone in mid-traffic.
     - D1 to D4
   * - ``write_reset``
     - Release 3.2 bench. A VIP write and a CONFIG write with a core reset of 2 and of 3 cycles whose pin falls at each ``clk`` cycle from GO to BUSY's fall, each followed by a head that shows whether the write is in effect (the DIP, or the outer header's TTL, hop limit and source address). The write must be in effect unless the pin falls within two ``pclk`` and five ``clk`` periods before BUSY first reads 0, where either outcome is taken, and no head may mix old and new. Then the VIP write is repeated by a GO in the first access after BUSY first reads 0, with the first BUSY read in both ``pclk`` phases so that the GO meets the old acknowledge, with 0 to 3 idle cycles, and with no reset or a 2- or 3-cycle core reset at each ``clk`` cycle of the GO access. The GO must be accepted, BUSY must read 1 after it and 0 again within 40 ``pclk`` cycles, and where a reset cleared the entry a probe head must hit.
     - M1, M3, M7
   * - ``write_order``
     - Release 3.2 bench. Two writes of different targets in a row, for every ordered pair of VIP, pool, DIP, FLIP and CONFIG, with ``in_valid`` held high and ``out_ready`` high at one edge in 20, 50 and 80 (and in 320 for the pairs that end with a pool write). Every head accepted before the second GO must show the old contents, every head accepted after BUSY's fall the new ones, and each head in between one or the other whole.
     - M2
   * - ``write_hitless``
     - Release 3.2 bench. Rounds of a rewrite of the VIP's own entry, a write of the inactive pool version, a FLIP to it and a rewrite of the now inactive pool, with ``out_ready`` high at one edge in 20 to 320 and the FLIP moved against the slow pipeline from round to round. Every head must use the old pool or the new one whole, and no head accepted before the FLIP may take the rewritten pool.
     - M2
   * - ``source_port``
     - Release 3.1 bench. The flow hashes 0x0000, 0x0001, 0x02A5, 0x03FF, 0x3FFF, 0x4000, 0x5A5A, 0x7FFF, 0x8000, 0xA5A5, 0xBFFF, 0xC000, 0xC3C3 and 0xFFFF behind each L2 length, under types 1 and 2 over inner IPv4 and IPv6 and under DNAT of both families, between miss and no-lookup heads. The same hashes under random stalls with a CONFIG write in mid-traffic, then a core reset and an APB reset each alone in mid-traffic. The source port of each head is solved from its wanted hash, and the outer source port that each encapsulated head must show is typed in beside its hash.
     -

``eco/design_3_1.json`` runs the 3.1 bench of ``build/tb_3_1`` with ``+release=3.1``. There
``checksum`` and ``families`` share one run, ``+test=checksum,families``, so that ``source_port``
fits among the twelve. ``eco/design_3_2.json`` runs the 3.2 bench of ``build/tb_3_2`` on the 3.2
RTL, with the three table-write tests in the runs of ``backpressure``, ``flip`` and
``core_reset`` (``+test=backpressure,write_order`` and so on), so that the runs stay twelve.

On the 3.1 RTL ``write_reset`` loses VIP writes to resets whose pins fall 23.4 to 37.7 ns after GO
and CONFIG writes to pins 32.8 to 57.0 ns after it. ``write_order`` fails in 14 of its 62 pair runs,
every VIP, FLIP or pool write followed by a DIP or CONFIG write at one edge in 50 and 80, and the VIP
and FLIP writes followed by a pool write at one edge in 320. ``write_hitless`` fails with heads
accepted before the FLIP taking the new pool, because the FLIP was performed early by the pool
write's slot; the other failing case of that fault, a head from before the FLIP taking the rewritten
pool, did not arise in the rounds tried, and the run still checks for it. The ``members`` run
assumes 16 members and fails its own check with ``--members 12``, so only the three table-write tests
run at both sizes.

``design.json`` lists the first eleven runs for release 1.0, and ``eco/design.json`` all twelve
with ``+release=1.1`` for release 1.1. The bench may hold twelve runs, so ``eco/design_2_1.json``
runs ``vectors`` and ``icmpv6`` as one run, ``+test=vectors,icmpv6``, and adds ``outer_tos``, all
with ``+release=2.1``. ``tb/run_bench.sh`` runs every test of ``tb/runs`` in the release that
``--release`` names.

Release 2.1 also made four earlier runs stricter in every release, after mutant draws with other
seeds: ``workload`` and ``flip`` hold each head to the table contents of its side of a write's
slot, ``members`` sets each member's weight one below the target in turn, ``vip_sweep`` writes
pairs of valid entries whose indices differ in one bit in each way, and ``apb_reset`` writes
CONTROL with bit 0 clear, which must start no write.

Releases
--------

With ``+release=1.1`` the bench expects release 1.1 of :doc:`interface`, and without it
release 1.0. The plusarg changes three things:

* The scoreboard updates the ICMPv6 checksum after an IPv6 DNAT (``protocol`` 58, no extension
  header) at L4 offset 2 with the TCP rule for zero, in place or through ``out_desc``.
* Heads of protocol 58 over IPv6 carry an echo request header, so that the ``checksum`` run puts
  valid and given ICMPv6 checksums into them, among them one that updates to 0x0000. The
  checksum self-check then also covers ICMPv6. Without the plusarg the heads keep the random
  bytes that release 1.0 runs have always used.
* The ``vectors`` and ``icmpv6`` runs read the ``_1_1`` vector files.

With ``+release=2.1`` the bench expects release 2.1, which is release 1.1 with the inner DSCP and
ECN byte in the outer header. On top of the 1.1 changes the plusarg makes the scoreboard write the
inner byte into the outer IPv4 header (byte 1, and the header checksum over it) and the outer IPv6
traffic class, makes the self-check hold every outer header to the head's inner byte, draws a
random TOS byte for the generated IPv4 heads as the IPv6 heads draw their traffic class, and makes
the ``vectors`` and ``icmpv6`` runs read the ``_2_1`` vector files.

Without the plusarg every existing run drives the same heads and writes at the same times as
before the releases were added. Its log differs only where the first line names the release and
the ``vectors`` run names its file.

Release 2.0 has the 1.1 RTL and the 1.1 design description (``eco/design.json``), so the bench
runs every case with ``+release=1.1``, and coverage and mutants run on the same RTL at the same
bars. Its clock change lies in the layout alone, so no register's next state differs from 1.1's,
with the clock gates taken as registers. Four proofs show it:

* ``make compare-2-0`` compares the 2.0 netlist, synthesized on the updated kit, with the 1.1
  netlist register by register, each clock gate paired with its own (``tools/patch_check.py``). It
  proves them equal, so the list of registers whose next state differs is empty. A copy of the 2.0
  netlist with one AND gate turned into an OR failed it with five points.
* The 1.1 netlist is proved equal to the patched RTL (``make equiv-1-1``), and the 2.0 netlist to
  the same RTL with free registers (``make flow-2-0 REL20_TARGET=equiv-synth``).
* The placed 2.0 netlist, in which each register hangs on a copy of its clock gate, is proved equal
  to the synthesized one with free registers and each copy allowed to stand for its gate
  (``make flow-2-0 REL20_TARGET=equiv-place-synth``). A register-by-register proof fails to pair the
  copies.
* The sign-off command's ``equiv`` check proves the final 2.0 netlist equal to the synthesized one
  with each register's clock, edge, reset and set.

Release 3.0 has the 2.1 RTL and the 2.1 bench runs (``eco/design_3_0.json``) with ``clk`` at 833 ps.
The testbench is unchanged, so ``tb/run_bench.sh`` runs it at its own 909 ps with ``--release 2.1``,
and the bench of record at 833 ps is the sign-off command's ``bench`` on
``signoff/l4lb_rewrite_3_0.toml``, which takes the design description's first clock: latency 12 and
1,000 heads a kilocycle in every run. Coverage and mutants run there on the same RTL (99.2% of
lines, 98.4% of branches, 29 of 30 and 20 of 20). No register changes its meaning, so no sequential
proof against 2.1 is needed. ``make compare-3-0`` proves the 3.0 netlist, synthesized at 833 ps,
equal to the 2.1 netlist register by register, and ``make compare-3-0-bad`` shows that the same
comparison finds ``u_header_builder.s10_udp`` with its data input tied low
(``tests/cases/register_tied.json``). The four-state check after each reset takes the period of the
design description's first clock, so it runs 3.0 at 833 ps.

Release 3.1 sends the outer UDP source port of both types as ``0xC000 | (h & 0x3FFF)`` and is
otherwise release 2.1 at 833 ps. With ``+release=3.1`` the bench of ``build/tb_3_1`` makes every
2.1 change and also writes that port into the scoreboard's outer UDP header, while the IPv6 flow
label keeps all 16 bits of ``h``. The ``vectors`` and ``icmpv6`` runs read the ``_3_1`` vector
files. The patched bench also reads three fields of every encapsulated output from the design's
own bytes, in every release: the outer source port, which must be ``h`` before 3.1, the flow label
under type 2, which must be ``h``, and the outer IPv4 header checksum under type 1, which must
verify. ``h`` is taken from the head's descriptor, so a wrong field is named even where the
scoreboard's compare of the whole head fails too.

Release 3.1 is made on the 3.0 database, so its netlist is held to the 3.1 netlist in three steps,
each with a failing case:

* ``make changed-3-1`` compares the 3.0 and 3.1 netlists register by register and lists the four
  registers whose next state changes. CI holds the list to ``eco/udp_source_port.registers`` and
  shows a list with one register left out failing (``make changed-3-1-bad``).
* ``make compare-3-1`` proves the patched 3.0 netlist equal to the 3.1 netlist. The
  register-by-register comparison finds no point that differs and none undecided but pairs none of
  the 83 clock gate copies, so the proof is then made with the registers free, as for 2.1.
  ``make compare-3-1-bad`` leaves one AO32 input on the hash and must find
  ``u_header_builder.s11_outer[223]``. ``make patch-3-1-bad`` shows the patch stopping on a pin that
  is not on the net the patch expects, the stub cut stopping where wiring would still reach a moved
  pin, and the ECO router refusing a net with wiring above M4.
* The sign-off command's ``equiv`` check proves the final 3.1 netlist equal to the 3.1 netlist
  register by register, with each register's clock, edge, reset and set.

Release 4.0 is the 3.1 function in the derivative switch's rectangle, so it takes the 3.1 design
description and bench (``eco/design_3_1.json``, ``build/tb_3_1``) unchanged. Its netlist is the 3.1 RTL
synthesized with the 3.0 settings, byte for byte the 3.1 netlist (``make synth-4-0-same``), and the
sign-off command's ``equiv`` check proves the final 4.0 netlist equal to it register by register. The
project's scripts run on the 4.0 database as on the others, the floorplan and scan check with the
rectangle's settings (``tests/cases/bad_floorplan_4_0.def`` is its failing case), and
``make hold-cells-4-0`` holds the hold cells to the limit of 2,000 and sees a limit one below the count
fail.

Run time
--------

The sign-off command builds the bench in Verilator, and its mutant check repeats the runs for
every mutant. It stops each of those runs at a CPU limit that scales with the run's time on the
design without mutants (10 s plus five times that time, in its run scripts). CI runs the check on
eight cores beside other jobs, so keep every run well inside that limit on a loaded machine.

The table gives each run's length and its CPU time in seconds, in the bench as the sign-off
command builds it, before and after the changes described below. The machine was shared with
other jobs (load average about 9 on 15 cores). Alone is the median of three runs made one after
another, and loaded is the median of four runs made in four lanes at once.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Alone, before
     - Alone, after
     - Loaded, before
     - Loaded, after
   * - ``workload``
     - 16,243
     - 1.10
     - 0.41
     - 1.05
     - 0.35
   * - ``backpressure``
     - 12,115
     - 0.65
     - 0.23
     - 0.92
     - 0.24
   * - ``flip``
     - 11,322
     - 0.71
     - 0.21
     - 0.69
     - 0.22
   * - ``vectors``
     - 187,836
     - 8.79
     - 1.16
     - 9.02
     - 1.06
   * - ``checksum``
     - 2,833
     - 0.15
     - 0.02
     - 0.11
     - 0.01
   * - ``members``
     - 8,888
     - 0.55
     - 0.21
     - 0.52
     - 0.18
   * - ``apb_reset``
     - 9,178
     - 0.43
     - 0.05
     - 0.44
     - 0.03
   * - ``core_reset``
     - 29,544
     - 1.53
     - 0.34
     - 1.72
     - 0.34
   * - ``apb_reset_traffic``
     - 9,370
     - 0.70
     - 0.16
     - 0.56
     - 0.18
   * - ``families``
     - 9,848
     - 0.43
     - 0.06
     - 0.42
     - 0.07
   * - ``vip_sweep``
     - 148,227
     - 6.40
     - 0.90
     - 7.29
     - 1.10
   * - All runs
     -
     - 21.4
     - 3.8
     - 22.8
     - 3.8

Before the change, most of that time went into Verilator's scheduler and not into the design.
Verilator copies a task that waits into each of its callers, and a ``wait`` on an expression with
a local variable becomes a trigger of its own in every copy. ``apb_do`` and ``table_write``
waited for ``apb_done > ticket`` and ``write_finished > ticket``, which gave 269 triggers, and each
was evaluated at every time step. These tasks now loop on ``@(apb_done)`` and
``@(write_finished)``, which all copies share, and the bench keeps 14 triggers. A process that
woke 10 ps after every falling ``clk`` edge, to record the head taken for the ``vectors`` run,
added one time step to every cycle. The falling-edge monitor records that head now. When you add a
wait to a task, wait on a shared variable or event, and add no process that wakes between clock
edges.

The ``vectors`` run is still the longest. Its 201 vectors take 187,836 core cycles, and 98.5% of
them go to the 680 table writes that the vectors need (8,429 APB accesses of two ``pclk`` cycles
each). Each head takes 13.5 cycles. Reading the vector file takes about 3% of the run's CPU time,
and the two compares and the printed lines less than 1%. The length follows from the APB clock and
the number of distinct table entries, so the run is kept whole.

The ``icmpv6`` run came with release 1.1 and is not in the table. It takes 19,584 core cycles
in either release, most of them for its 71 table writes, and took 0.11 s of CPU time once alone.
Each of the other runs has the same length with ``+release=1.1`` as without it. In the sign-off
command's bench check the eleven 1.0 runs took 3.6 s of simulation together and the twelve 1.1
runs 4.0 s.

The CI check of the bench (``--only lock,design,bench,coverage,mutants`` with ``-j 4``) took
5 minutes. Its mutant check took 293 s, against 279 s for the old bench with no coverage check
beside it. The bench runs in it now take 43 s of CPU time against 166 s, and the check is bound by
its build and by its proofs of about 8 s per mutant. Its ``vectors`` runs on mutants took 2.3 to
4.0 s against a limit of 16 s, where they took 8.5 to 12.7 s against 57 s before.

Continuous integration
----------------------

``make ci`` runs the sign-off command's lock, design, bench, coverage and mutant checks on the 1.0 RTL,
the base flow through placement with its constraint, macro and supply checks, and the equivalence of the
synthesized and placed netlists with the RTL. It then makes the early sign-off run on the placed design
and runs the floorplan and scan check, the scan shift, unknown-output and Vt checks, and the check of the
derived kit, each with its failing case. For release 3.2 it runs the lock, design, bench, coverage and
mutant checks on the 3.2 RTL and bench at 833 ps, the 3.2 layout through placement, its equivalence with
the RTL and of the placed netlist with the synthesized one, the floorplan and scan check and the early
sign-off run. Release 4.1's part (``make ci-4-1``) runs beside the rest at its own seven threads, once the
kit and the RTL that both take are made: the 4.1 layout through placement, its equivalence with the RTL and
of the placed netlist with the synthesized one, the floorplan and scan check on the rectangle and its
failing case, and the early sign-off run. Both parts read the kit's stamp, and each make writes a temporary
file of its own for it. From a clean clone at commit 0ba5abd with no ``HOME`` the whole of ``.ci/run`` passed
in 15 minutes 21 seconds, 908 s of them after the shared kit and RTL, while the release run r42 shared the
machine.

The table-write tests at both pool sizes and their failure on the 3.1 RTL (``make bench-mend
bench-mend-unmended``) take four bench builds of about five minutes each, so ``make signoff`` runs them and
CI does not; CI runs the three tests at 16 members through the sign-off bench. The 1.1, 2.0, 2.1, 3.0 and
3.1 parts of the earlier CI, which check the ECO patches and layouts of those releases, run at commit
5d1996b; the last such run passed in 19 minutes 49 seconds at commit f2398c1.

Where the specification is open
-------------------------------

The bench accepts every outcome that :doc:`interface` allows and no other. It decides these
points as follows:

* A hit can meet more than one of NO_BACKEND, UNSUPPORTED and EXT_HEADERS (a type 3 entry whose
  pool has no backend, for example). The order among them is not specified, so any of the
  reasons that apply is accepted. The rest of ``out_desc`` is the same for each.
* The limit of two heads after ``out_ready`` falls counts heads accepted at edges after the first
  edge that samples ``out_ready`` low, and is checked only when the pipeline was full.
* After an APB reset, BUSY can read 1 until the core is seen idle, and staging writes are refused
  meanwhile. The bench waits for BUSY to read 0 before it stages a write, and a GO refused just
  after a reset is tried again.
* ``rewrite_vectors.count`` holds the number of vectors in decimal.

Showing that the bench fails
----------------------------

Each fault below was planted in a copy of the RTL and run through every run in Verilator.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that failed
   * - Way 1 wins when both ways hit
     - ``workload``, ``backpressure``, ``core_reset``, ``apb_reset_traffic``
   * - A stalled VIP read takes its address from S1, not from S2 (R1)
     - ``backpressure``, ``core_reset``, ``families``
   * - S0 always loads the ingress port and ignores the skid (R2)
     - ``backpressure``, ``apb_reset``, ``core_reset``, ``families``
   * - ``apb_pready`` stays high during an APB reset (R11)
     - every run, at the power-up reset, and ``apb_reset`` and ``apb_reset_traffic`` at each later one

The runs that use no key held in both ways, or no back-pressure, passed.

A copy of the vectors with one bit of one expected output inverted fails the ``vectors`` run in
both compares, the bench's model against the vector and the design against the vector.

Run in Verilator on the 1.0 RTL, the 1.1 bench fails its ``checksum``, ``vectors`` and
``icmpv6`` runs on the ICMPv6 heads, and its other nine runs pass.

.. list-table::
   :header-rows: 1

   * - Run on the 1.0 RTL with ``+release=1.1``
     - First failing line
   * - ``checksum``
     - ``head 72 (seen seq 72): out_data or out_desc differs``, bytes 56 and 57
   * - ``vectors``
     - ``head 153 (seen seq 2174691353): out_data or out_desc differs``, bytes 60 and 61
   * - ``icmpv6``
     - ``head 0 (seen seq 2720554275): out_data or out_desc differs``, bytes 56 and 57

Heads of the vector runs carry no sequence number of the bench's own, so the message quotes the
vector's MAC bytes instead.

Run in Verilator on the 2.1 RTL with ``+release=3.1``
(``BENCH_RTL=build/rtl_2_1/rtl build/tb_3_1/run_bench.sh --verilator --release 3.1 source_port``),
the ``source_port`` run fails at its first encapsulated head, ``head 1: outer UDP source port 0000,
expected c000``, with byte 34 differing in the scoreboard's compare (``00/c0``). Every
encapsulated head whose hash has either top bit clear fails the same way, steered or not, the heads
steered to 0xC000, 0xC3C3 and 0xFFFF pass, and the run stops after 400 errors.

Mutants
-------

The sign-off mutant check runs the bench in Verilator alone. The runs added for its survivors are
listed below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - Valid bit of way 0, index 0x50, inverted in the lookup
     - ``vip_sweep``
   * - Lookup flag of S1 stuck at 1 in the term of the way 1 valid bit
     - ``vip_sweep`` in the four-state simulator only

The second mutant changes only heads that make no lookup and empty slots, through a VIP macro word
that was not read. In two-state simulation that word has a defined value and no output differs.
In the four-state simulator, run on the mutant check's own mutated design, it is unknown, and
``out_data`` or ``out_desc`` changes while a head waits for ``out_ready``. The mutant check
therefore still counts it as a survivor.

On release 1.1 (``signoff/l4lb_rewrite_1_1.toml``, runs r20 to r23) the draw over the patched RTL caught
29 of 30 and 20 of 20 with the twelve 1.1 runs, and the one survivor is the second mutant above.
Coverage of the patched RTL was 99.2% of lines and 98.3% of branches.

On release 3.1 (``signoff/l4lb_rewrite_3_1.toml``) the draw over the 3.1 RTL caught 29 of 30 and
20 of 20 with the twelve 3.1 runs, and the one survivor is again the second mutant above. A second
draw with ``--seed 2`` caught 30 of 30 and 20 of 20. Neither draw placed a mutant in the source
port logic, which the failing case above covers. Coverage of the 3.1 RTL was 99.2% of lines and
98.4% of branches.

On release 3.2 (``signoff/l4lb_rewrite_3_2.toml``, run r40) the draw over the 3.2 RTL caught 29 of 30 and
19 of 20 with the twelve 3.2 runs. The survivor of the first set is again the lookup flag above. The
survivor of the control set holds the reset value of ``held_q`` in ``table_write_sync`` at 1. That
register is read only in PENDING, which the core reaches only through a capture, and a capture sets it to
1, so the reset value is never read and no run can tell the mutant from the design. Coverage of the 3.2
RTL was 99.0% of lines and 98.4% of branches in run r40, where no run took the path in which a GO waits
for the previous acknowledge to clear (``apb_regs.sv``). ``write_reset`` then gained the repeated GO in
the first access after BUSY's fall, and coverage rose to 99.6% of lines and 98.9% of branches. The
branches not reached are the test-mode bypass of the reset synchronizer and the default branch of the
handshake's state machine, which no reachable state takes.
