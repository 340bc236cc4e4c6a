Runs
====

One row per run that decided something. Setup figures are at the slow
corner with 5% OCV and the 35 ps uncertainty, hold at the fast corner;
before the clock tree, clocks are ideal. Area is the design area with the
SRAMs and taps. The record of each run is the file named in the first
column. ``signoff.csv`` holds the figures of the last whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS 820 / 850 MHz (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Area (um2)
   * - ``first_synthesis.rst``
     - synthesis, 51,717 cells
     - +46 / +3 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 15,098
   * - ``01_first_placement.rst`` (RVT allowed)
     - detailed placement
     - +67.6 / +24.6
     - 0
     - +20.2 (SS, ideal clocks)
     - not routed
     - not routed
     - 16,624
   * - ``01_first_placement.rst``
     - detailed placement
     - +94.7 / +51.7
     - 0
     - +21.0 (SS, ideal clocks)
     - not routed
     - not routed
     - 16,507
   * - ``02_clock_tree_and_routing.rst`` (first try)
     - detailed route
     - +115.2 / +72.2
     - 0
     - -0.7
     - 0 (5,908 at the first global route)
     - 8
     - 16,969
   * - ``02_clock_tree_and_routing.rst``
     - detailed route, GDS
     - +86.4 / +43.4 (sign-off +94.4 at 820 MHz)
     - 0
     - +11.2 (sign-off +11.8)
     - 0 (3,888 at the first global route)
     - 0
     - 17,066
   * - ``03_sram_clock_taps.rst``
     - detailed route, GDS
     - +124.7 / +81.7 (sign-off +141.5 / +98.5)
     - 0
     - +11.2 (sign-off +11.5)
     - 0 (2,138 at the first global route)
     - 0
     - 17,096
   * - ``04_routed_base_d8cfa2df.rst``
     - detailed route, GDS
     - +124.7 / +81.7 (sign-off +133.4 / +90.4)
     - 0
     - +7.5 (sign-off +8.1)
     - 0 (2,011 at the first global route)
     - 0
     - 17,062
   * - ``05_signoff.rst`` (database of run 04)
     - whole sign-off, SIGNOFF PASS
     - sign-off +133.4 / not run (slack check alone: +90.4)
     - 0
     - +8.1
     - 0
     - 0
     - 17,062
   * - ``06_base_closure.rst`` (leaf-ordered chains, hold on extracted wires)
     - detailed route, GDS, whole sign-off, SIGNOFF PASS
     - +132.5 / +89.5 (sign-off +139.7 at 820 MHz)
     - 0
     - +11.8 (sign-off +11.5)
     - 0 (1,962 at the first global route)
     - 0
     - 16,792
   * - ``07_timing_eco.rst`` (timing ECO at 850 MHz on run 06)
     - ECO stage, GDS, whole sign-off, SIGNOFF PASS
     - sign-off +96.7 at 850 MHz, 0 changed instances
     - 0
     - +11.9 (sign-off +11.5)
     - 0
     - 0
     - 16,792
   * - ``08_1ghz_eco.rst`` (timing ECO at 1 GHz on run 06)
     - ECO stage, GDS, whole sign-off; bench items open on the locked bench's watchdog
     - -87.0 at 1 GHz before, +7.1 after one round (sign-off +13.6), 907 changed instances
     - 0
     - +9.4 (sign-off +9.7)
     - 0
     - 0
     - 16,792
   * - ``09_release_1_1.rst`` (testbench watchdog corrected; release run of the three revisions)
     - whole sign-off of the three, SIGNOFF PASS with ``--release``
     - +139.7 / +96.7 at 820 / 850 MHz, +13.6 at 1 GHz (sign-off)
     - 0
     - +11.5, +11.5, +9.7 (sign-off)
     - 0
     - 0
     - 16,792
   * - ``10_ir_basis_and_landing.rst`` (SRAM power behind the IR figures; drop with the chip's landing every 43.2 and 86.4 um on the M9 pins)
     - ``signoff run --only ir`` on the release 1.1 layouts, six landing configurations; no layout changed
     - unchanged (run 09)
     - 0
     - unchanged (run 09)
     - 0
     - 0
     - 16,792
   * - ``11_release_1_2.rst`` (release run of release 1.2; hand-off views against release 1.1)
     - whole sign-off of the three, SIGNOFF PASS with ``--release``; layouts and hand-off views byte for byte release 1.1's
     - unchanged (run 09)
     - 0
     - unchanged (run 09)
     - 0
     - 0
     - 16,792
   * - ``12_derivative_d1.rst`` (derivative D1: a stronger grid below the M9 pins for 1.25% per rail at the landing, the 1.x placement and tree, closed at 850 MHz)
     - GDS, whole sign-off of D1 with ``--record``
     - +89.1 at 850 MHz (flow, hold stage); sign-off +96.1 ps
     - 0
     - +11.5 (sign-off +10.3 ps)
     - 0
     - 0
     - 16,796
   * - ``13_release_2_0.rst`` (release run of release 2.0: the three 1.x revisions and D1)
     - whole sign-off of the four, SIGNOFF PASS with ``--release``; 1.x layouts and hand-off views byte for byte release 1.2's, D1's run 12's
     - unchanged (runs 09 and 12)
     - 0
     - unchanged (runs 09 and 12)
     - 0
     - 0
     - 16,792 (1.x), 16,796 (D1)
   * - ``14_d1_clock_arrival.rst`` (D1's clock arrival measured and matched to 1.x with the SLVT flavour of the trunk's second buffer; D1's drop split by layer)
     - GDS, whole sign-off of D1 with ``--record``
     - +88.7 at 850 MHz (flow, hold stage); sign-off +96.8 ps
     - 0
     - +11.7 (sign-off +10.3 ps)
     - 0
     - 0
     - 16,794
   * - ``15_release_2_1.rst`` (release run of release 2.1: the three 1.x revisions and D1 with its resized trunk buffer)
     - whole sign-off of the four, SIGNOFF PASS with ``--release``, every project check passed; 1.x layouts and hand-off views byte for byte release 1.2's, D1's run 14's
     - unchanged (runs 09 and 14)
     - 0
     - unchanged (runs 09 and 14)
     - 0
     - 0
     - 16,792 (1.x), 16,794 (D1)
   * - ``16_functional_eco.rst`` (functional ECO of the 850 MHz revision for release 3.0: a setup of a valid session is refused, the teardown is guarded; all layers, 314 cells changed)
     - GDS, project checks, whole sign-off with ``--record``
     - +87.5 at 850 MHz (flow); sign-off +94.9 ps
     - 0
     - +11.9 (sign-off +11.5 ps)
     - not reported (incremental route of 524 nets)
     - 0
     - 16,810
   * - ``17_release_3_0.rst`` (release 3.0 at ``21b1abe``: the five configurations with ``--release`` from a clean checkout, 2 h 19 min 32 s)
     - GDS, hand-off views, whole sign-off of five configurations
     - unchanged (runs 09, 14 and 16)
     - 0
     - unchanged (runs 09, 14 and 16)
     - 0
     - 0
     - unchanged
   * - ``18_d1_functional_eco.rst`` (revision 1 of D1 for release 3.1: release 3.0's functional change on D1's routed layout, 313 cells changed; one start setting for the ECO's rules)
     - GDS, project checks, hand-off views, whole sign-off with ``--record``
     - +88.7 at 850 MHz (flow); sign-off +95.6 ps
     - 0
     - +11.9 (sign-off +10.3 ps)
     - 0 at the global route of the 523 touched nets
     - 0
     - 16,811
   * - ``19_release_3_1.rst`` (release 3.1 at ``4dbbf78``: the six configurations with ``--release`` from a clean checkout, 1 h 20 min 54 s; release 3.0 rebuilt equal; both revisions 1 in either order)
     - GDS, hand-off views, whole sign-off of six configurations
     - unchanged (runs 09, 14, 16 and 18)
     - 0
     - unchanged (runs 09, 14, 16 and 18)
     - 0
     - 0
     - unchanged
   * - ``20_delimiter_mend.rst`` (release 3.2: standard delimiters and the SRAM check derate carried into the six released layouts by functional ECOs, 434 to 507 cells changed each)
     - GDS, project checks, hand-off views
     - +132.5 / +89.5 (flow, base and 850 MHz revision 2); +10.0 at 1 GHz after one round
     - 0
     - +9.4 to +12.1
     - 0 at the global route of the 512 touched nets
     - 0
     - 8,700 to 8,721 (cells)
   * - ``21_release_3_2.rst`` (sign-off of release 3.2 from a clean checkout of ``f4384ae``: six SIGNOFF PASS with ``--record``, 2 h 09 min 22 s; ``--release --record`` refused, and no ``--release`` run)
     - whole sign-off of six configurations
     - +139.7 / +96.7 (sign-off)
     - 0
     - +9.7 to +11.5 (sign-off)
     - 0
     - 0
     - unchanged
