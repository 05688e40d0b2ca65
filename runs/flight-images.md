# Flight images from seed 3 of the release netlist

`make flight SEED=3` ran at commit 847a688 on the routed design of seed 3
of the release 1.1 netlist (`runs/pnr-11-release.md`, synthesis input hash
`dee42565…`). It packed the golden and update bitstreams, wrote the update
region file and read all three back: 25 passed, 0 failed, in 2 minutes
17 seconds. A second run gave identical files.

| File | Size (bytes) | Control register 0 | `BOOTADDR` word | Boot address |
|---|---|---|---|---|
| `golden.bit` | 1,782,698 | 40100000h | 40h | 400000h |
| `update.bit` | 1,782,698 | 40100000h | 00h | 000000h |
| `update_region.bin` | 4,194,304 | | | |

Both bitstreams are compressed with IDCODE 41113043h, and all 13,475 of
their CRC-16 checks pass. `ecppack --bootaddr` sets bit 20 of control
register 0 and writes address bits 23 to 16 into the `BOOTADDR` word, so an
update packed with address 0 differs from one packed without the option
in three bytes: control register 0 (40000000h without it) and the first
frame's CRC. The unpacker of the Trellis tools reads the same register and
word back from the golden image.

The region file holds the update image, 2,411,350 bytes of FFh and the
marker page at 7FFF00h, `53 41 52 42 CD 1C 38 01` followed by FFh. Its
CRC-32 over 3FFF00h bytes is CD1C3801h. The update engine's RTL verified the
file with `FLASH_EXPECT` set to that CRC and its mark wrote the same page.

The check failed, each with its own line, on the seed 3 files altered:

```
FAIL update boot address is 000000h: found none
FAIL golden boot address is 400000h: found none
FAIL marker bytes 53 41 52 42: 54 41 52 42
FAIL marker CRC equals the region CRC: stored CD1C3800h, computed CD1C3801h
```

Not checked: how the device treats the multi-boot bit with an all-zero
`BOOTADDR` word, and the fallback to address 0 after a failed
configuration. Both stay assumed (`doc/units/ctrl.rst`, Boot policy). The
shipping seed 4 has no routed design on this machine, so its images were
not built in this run.

## Seed 4 of commit 8389d98

The flight piece of the release run of commit 8389d98
(`runs/release-run-8389d98.md`) ran `make flight` on the routed design of
the shipping seed 4, which meets every clock (`runs/pnr-15-release-run.md`):
25 passed, 0 failed, in 134 s (20 read-back checks and 5 update engine
checks).

| File | Size (bytes) | Control register 0 | `BOOTADDR` word | Boot address |
|---|---|---|---|---|
| `golden.bit` | 1,791,511 | 40100000h | 40h | 400000h |
| `update.bit` | 1,791,511 | 40100000h | 00h | 000000h |
| `update_region.bin` | 4,194,304 | | | |

Both bitstreams are compressed with IDCODE 41113043h, and all 13,475 of
their CRC-16 checks pass. The marker page at 7FFF00h reads
`53 41 52 42 B4 B1 2D 4C`, and the region's CRC-32 over 3FFF00h bytes from
400000h is B4B12D4Ch. The update engine's RTL verified the file with that
CRC and its mark wrote the same page (0 bytes differ). The failing cases
above were not run again on these files; `tests/unit/flight` in CI shows
the check failing on an update packed without its address.

## Seed 4 of commit 8492c5e

`make flight` on the routed design of the shipping seed 4 of the sixteenth
run, which meets every clock (`runs/pnr-16-four-mends.md`): 25 passed, 0
failed (20 read-back checks and 5 update engine checks).

| File | Size (bytes) | Control register 0 | `BOOTADDR` word | Boot address |
|---|---|---|---|---|
| `golden.bit` | 1,802,957 | 40100000h | 40h | 400000h |
| `update.bit` | 1,802,957 | 40100000h | 00h | 000000h |
| `update_region.bin` | 4,194,304 | | | |

Both bitstreams are compressed with IDCODE 41113043h, and all 13,475 of
their CRC-16 checks pass. The marker page at 7FFF00h reads
`53 41 52 42 55 8A 30 76`, and the region's CRC-32 over 3FFF00h bytes from
400000h is 558A3076h. The update engine's RTL verified the file with that
CRC and its mark wrote the same page (0 bytes differ). The failing cases
of the first section were not run again on these files.

## Seed 4 of commit 236efb6

`make flight` on the routed design of the shipping seed 4 of the
seventeenth run, which meets every clock (`runs/pnr-17-grid-rephase.md`):
25 passed, 0 failed (20 read-back checks and 5 update engine checks).

| File | Size (bytes) | Control register 0 | `BOOTADDR` word | Boot address |
|---|---|---|---|---|
| `golden.bit` | 1,799,492 | 40100000h | 40h | 400000h |
| `update.bit` | 1,799,491 | 40100000h | 00h | 000000h |
| `update_region.bin` | 4,194,304 | | | |

Both bitstreams are compressed with IDCODE 41113043h, and all 13,475 of
their CRC-16 checks pass. The marker page at 7FFF00h reads
`53 41 52 42 2F 10 1B 7B`, and the region's CRC-32 over 3FFF00h bytes from
400000h is 2F101B7Bh. The update engine's RTL verified the file with that
CRC and its mark wrote the same page (0 bytes differ). The failing cases
of the first section were not run again on these files.

## Seed 9 of commit a49ae64

`make flight SEED=9` on the routed design of the shipping seed 9 of the
eighteenth run, which meets every clock (`runs/pnr-18-repeated-slip.md`):
25 passed, 0 failed (20 read-back checks and 5 update engine checks).

| File | Size (bytes) | Control register 0 | `BOOTADDR` word | Boot address |
|---|---|---|---|---|
| `golden.bit` | 1,795,732 | 40100000h | 40h | 400000h |
| `update.bit` | 1,795,731 | 40100000h | 00h | 000000h |
| `update_region.bin` | 4,194,304 | | | |

Both bitstreams are compressed with IDCODE 41113043h, and all 13,475 of
their CRC-16 checks pass. The marker page at 7FFF00h reads
`53 41 52 42 A0 27 B4 16`, and the region's CRC-32 over 3FFF00h bytes from
400000h is A027B416h. The update engine's RTL verified the file with that
CRC and its mark wrote the same page (0 bytes differ). Seed 5 of the same
run passed the same 25 checks (region CRC-32 4FFF567Dh). The failing cases
of the first section were not run again on these files.

## Seed 5 of commit be956cc

`make flight SEED=5` on the routed design of the shipping seed 5 of the
nineteenth run, which meets every clock (`runs/pnr-19-stop-report-hold.md`):
25 passed, 0 failed (20 read-back checks and 5 update engine checks).

| File | Size (bytes) | Control register 0 | `BOOTADDR` word | Boot address |
|---|---|---|---|---|
| `golden.bit` | 1,801,088 | 40100000h | 40h | 400000h |
| `update.bit` | 1,801,087 | 40100000h | 00h | 000000h |
| `update_region.bin` | 4,194,304 | | | |

Both bitstreams are compressed with IDCODE 41113043h, and all 13,475 of
their CRC-16 checks pass. The marker page at 7FFF00h reads
`53 41 52 42 24 FF 13 29`, and the region's CRC-32 over 3FFF00h bytes from
400000h is 24FF1329h. The update engine's RTL verified the file with that
CRC and its mark wrote the same page (0 bytes differ). The failing cases
of the first section were not run again on these files.
