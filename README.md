# fhmux: downlink fronthaul multiplexer

fhmux takes one 1 Gb/s RGMII link from a DU and sends filtered, remapped copies of
its eCPRI C-plane and U-plane messages (section types 1 and 3) to ten RGMII RU ports
at full line rate, each copy inside its transmit window. Payloads are written once
into a shared four-bank store and freed by reference count. The target is an
LFE5U-85F-8BG381 (speed grade 8).

## Documents

| Document | Contents |
|---|---|
| doc/header_layout.rst | the message subset, byte and bit positions, accept and drop rules |
| doc/specification.rst | behaviour, figures and their derivations |
| doc/interface.rst | pins, registers, tables, SPI protocol, outcomes of colliding requests |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/verification_formats.rst | stream, expect and capture file formats |
| runs/ | records of the runs that decided something |

## Build and test

The FPGA tools come with the machine image and are not installed by the
project: yosys 0.69 with read_slang, nextpnr-ecp5 0.11, ecppack, Verilator 5.046
and Icarus Verilog 13. Python 3.11 runs the reference model; pytest is installed by
`.ci/run`.

The test command, which CI runs through `.ci/run`, is

    make check

| Target | What it runs |
|---|---|
| `make check` | lint, reference-model unit tests, unit testbenches, the top-level testbench on the short streams, synthesis, packing, planted-fault checks |
| `make pnr` | place and route of the whole design on the committed seed |
| `make pnr-seeds` | the same on seeds 1 to 4, side by side |
| `make ooc` | out-of-context place and route of each unit |
| `make model` | the Murphi protocol models (installs rumur) |
| `make fullrate` | the full-size streams in Verilator |

`build/` is a link to a folder outside the checkout. Each stage is redone when the
content of its inputs changes.

## Status

Work in progress. The status table and the known-issues list are filled in as
results land, each figure with the run and commit it comes from.
