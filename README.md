# fhmux: downlink fronthaul multiplexer

fhmux takes one 1 Gb/s RGMII link from a DU and sends filtered, remapped copies of
its eCPRI C-plane and U-plane messages (section types 1 and 3) to ten RGMII RU ports
at full line rate, each copy inside its transmit window. Payloads are written once
into a shared four-bank store and freed by reference count. The target is an
LFE5U-85F-8BG381 (speed grade 8). The RTL is SystemVerilog in `rtl/`, with one
top, `fh_top`, whose ports are the 86 pins of `constraints/fhmux.lpf`.

## Documents

| Document | Contents |
|---|---|
| doc/header_layout.rst | the message subset, byte and bit positions, accept and drop rules |
| doc/specification.rst | behaviour, figures and their derivations, model-checking results |
| doc/interface.rst | pins, registers, tables, SPI protocol, outcomes of colliding requests |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/verification_formats.rst | stream, expect and capture files, the reference model's API |
| runs/ | records of the runs that decided something |

## Build and test

The FPGA tools come with the machine image and are not installed by the
project: yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1 with ecppack and the
Trellis database, Verilator 5.046 and Icarus Verilog 13. `make tools` fails when
one is missing. Python 3.11 runs the reference model with its standard library;
`.ci/run` installs pytest.

The test command, which CI runs through `.ci/run`, is

    make check

It runs these stages side by side and ends with one line, `N passed, M failed`.

| Stage | What it runs |
|---|---|
| pins | the pin plan against the top's ports and the package's banks |
| lint | `verilator --lint-only -Wall` of the whole design |
| pytest | the reference model's unit tests (tests/model) |
| unit-* | one self-checking testbench per unit (tests/unit) |
| tb | the top-level testbench on the short streams of tests/cases, checked against the model |
| pack | synthesis of the whole design and `nextpnr-ecp5 --pack-only` |
| mutants | the planted faults of tests/mutants.tsv, each of which its check must catch |

Full-size runs are make targets outside CI.

| Target | What it runs |
|---|---|
| `make fullrate` | the 5 ms full-rate, the long ppm and the lifetime-flood streams |
| `make pnr` | place and route of the whole design on seed 1 (SEED=n for another) |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make ooc` | each unit placed and routed alone, a third above its clock |
| `make model` | the Murphi models of the buffer protocol and the count engine (installs rumur) |

`build/` is a link to a folder outside the checkout. A stage is redone when the
content of its inputs changes (tools/stage.py), so a build folder that outlives a
checkout is reused safely.

## Status

Each figure names the commit and run it comes from.

| Item | Target | Result | Commit, run |
|---|---|---|---|
| Murphi models | complete, no error, planted bugs caught | buffer protocol 15.9 M states in 78 s, count engine 89,755 states; six planted bugs caught | runs/model_checking.md |
| Reference-model unit tests | pass | 140 passed | edf5d38 |
| Unit testbenches | pass | 9 units pass (cdc, ctl, pipe, portpath, rx, sched, store, timebase, txport) | 8e223a8 |
| Top-level testbench, CI streams | every case passes | the ten stream cases and reset_du_midtraffic pass; three reset cases fail and are listed | ada6660 |
| Same-bit latency, 1,494- and 1,518-byte frames at an idle port | 10 µs | 1.51 to 1.67 µs (latency_idle_1522) | latency_idle_1522 run on the RTL between 9425048 and ada6660 |
| Four-state run (Icarus, `make tb-x`) | no unknown control output after reset | met for 200 µs, on the yosys-elaborated design (Icarus cannot parse the source) | RTL between 9425048 and ada6660 |
| Smoke test on the synthesized netlist (`make tb-smoke-netlist`) | passes | latency_idle_1522 passes (288 checks), 16 min build, 7 min run | RTL between 9425048 and ada6660 |
| 5 ms at full line rate | every port's bytes, zero on-time drops, empty store | met, 6,638 checks | fa5b3e4, runs/2026-12-20-full-rate.md |
| DU +100 ppm, reference -100 ppm, 24 ms | no late drop | met, 19,748 checks | fa5b3e4, runs/2026-12-20-full-rate.md |
| Lifetime flood with queue-full drops | as predicted | missed, 6 late copies per port | fa5b3e4, runs/2026-12-20-full-rate.md |
| Out-of-context timing of each unit | a third above its clock | every unit met on seed 1 | a127a64, runs/2026-12-20-ooc-units.md |
| Whole-design timing | tx 125, du_rx 125, dp 90, ctl 50 MHz | 72.8, 72.2, 75.4, 78.0 MHz; three clocks missed | working tree before 92f4584, runs/2026-12-20-pnr-first.md |
| Device use | fits | 67,163 LUT4 (80 %), 54,224 FF, 146 EBR, 2 PLL, 86 I/O | same run |
| Place and route of a committed netlist | routes | placement did not legalize (68,573 logic cells, 81 %; 55,069 FF) on four seeds or with the analytic placer | c2b9887, runs/2026-12-20-pnr-seeds.md |
| CI (`make check` from a clean clone, empty HOME) | passes in about 20 min | 15 stages passed in 13 min; the longest are synthesis and packing (12 min) and the planted faults (4 min) | 9a60b25 |
| Pins | 86, every one with LOCATE and IO_TYPE | met | `make pins` |

The LUT and EBR figures of the requirements are estimates. The design uses 146 EBR
(the plan's 144 plus the two added by the frame table split and the port path) and
about 67,000 LUT4, well above the 54,700 estimated.

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. **Whole-design timing is not met, and the committed netlist does not place.**
   tx reaches 72.8 MHz of 125, du_rx 72.2 of 125 and dp 75.4 of 90 in the one
   routed run, of an earlier netlist. Legalization at 80 % LUT use scattered the
   units, and the worst paths are 12 ns of wire to the set/reset pins of wide
   registers (runs/2026-12-20-pnr-first.md). The netlist of c2b9887, 1,427 cells
   larger, did not legalize at all (runs/2026-12-20-pnr-seeds.md): flip-flops
   with distinct clock enables cannot share a slice, and the register port holds
   each configuration value three times. The fix (one configuration copy per side,
   a write stalled while its crossing is busy) and the later ones (placement
   regions, registered RAM outputs) are not built.
2. **Selective filters on long multi-section messages miss the 10 µs allowance.**
   A partial copy waits for its frame's FCS before it starts, so a 1,522-byte
   frame whose taken section comes first leaves after 12.7 µs. Met for frames up to
   1,181 bytes (specification, sections 6.7 and 14; design review B3). The test
   selective_long_message is not written.
3. **Three top-level reset cases fail** (tb stage, listed in
   tests/top/known_failures.txt, where a listed case that starts to pass fails the
   stage). reset_tx_midtraffic: a soft tx reset cuts the frame on every wire,
   because the reset is not held until every MAC is between frames (design review
   D4). reset_ctl_midtraffic: after a ctl reset the clock monitor holds du_rx in
   reset for 100 µs, as the interface document says, while the specification
   (section 10) says the DU clock is taken as present; the documents contradict
   each other and the copies in flight are lost. reset_dp_midtraffic: the frame
   cut by the dp reset is counted in rx_closed, where the model counts it as a
   U-plane message. The register access in the first ctl cycle after a reset
   cannot be reached through SPI at the pins; the register-port unit test covers it.
4. **min_flood_lifetime misses six copies per port.** The model does not time the
   read of a partial copy with many extents (up to 12 dp cycles of bank wait per
   extent), so it predicts on time what the RTL launches late.
5. **Tests named in the design review but not written:** selective_long_message,
   scattered_sections, truncated_cut_through, pps_loss and time_step at the top
   level (the time-base unit tests cover PPS loss and steps with a short second),
   tx_reset_need_sec at the top level, and the six directed tests from the
   protocol models at the top level (the store unit test covers them).
6. **Not run:** line coverage of the RTL (the 90 % target is unmeasured), the
   RGMII and SPI timing budgets, hold analysis, and a bounded check of every clock
   crossing in the routed delays. The four-state run covers only reset, start-up
   and part of the configuration, on the elaborated design rather than the source,
   and the X checks of the Verilator testbench cannot fire in a two-state
   simulator.
7. **The time base has 0.14 MHz in hand** out of context on seed 1 (166.14 against
   166), and the DU receive unit missed 166 MHz on one of four seeds.
8. **M02 is caught only inside the reset.** The planted fault in the store writer's
   clear is seen only as activity in the reset's second and third cycles; once a
   reset of three or more cycles ends, the behaviour is the same.
