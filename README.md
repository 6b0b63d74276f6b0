# Grosgrain-SFB

Grosgrain-SFB is the mip-region-used sampler-feedback writer for one shader
array of a console GPU, on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C).
Eight hardened texture-processor partitions (`sfb_partition`) each take one
quad per cycle, turn its four lanes into 2 x 2-region line updates and merge
them into four banks of register-file storage. The top (`sfb_top`) arbitrates
their evictions, combines them in a write-combining buffer, and writes the
L2 as 64-bit atomic-OR writes. APB registers hold eight map descriptors,
flush and status.

![Partition layout](runs/sfb_partition_layout.png)

## Targets and results

The following table gives each target against the latest measured figure,
with the run that produced it. All figures come from commit `HEAD` at the time
of writing unless the run record says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Quads per cycle, partition and top | at least 1.0 | 1.0 and 1.0 | `signoff --only bench` |
| Latency without bank conflicts | at most 10 edges | 10 (partition, 2 x 2-line lane), 9 (top) | `signoff --only bench` |
| Core clock at SS, partition | 943 ps | +30.2 ps setup at placement, ideal clock | runs/partition_place.rst |
| Partition outline | 52%, 2:1 | 186.84 x 93.42 um, 52.08% | `make check-floorplan` |
| Partition cells | about 25,000 | 48,235 | synthesis |
| Top cells | about 13,000 | 21,543 (16 entries), 8 entries now | synthesis |
| SLVT share | at most 28% | 0% at placement | placement |

## Status

Closed and open items are listed below. Nothing is signed off yet: the
design has not had a `signoff` run that ends in SIGNOFF PASS at every level.

## Use

The project needs the installed `signoff` command (sign-off of every level),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, OpenSTA,
Verilator, Icarus Verilog and KLayout, as installed on the `chip` machine.
`rumur` (Debian package) runs the protocol models.

| Command | What it does |
|---|---|
| `make check` | the landing checks, as CI runs them |
| `make place-partition` | partition through detailed placement |
| `make model` | the Murphi protocol models, outside CI |

The test command is `make check`.
