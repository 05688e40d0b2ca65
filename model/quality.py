"""Focus quality of the bit-exact chain"""

import argparse
import math
import subprocess
import sys
import time
from dataclasses import replace

import numpy as np

from model import chain, coefgen, reference
from model import fixedpoint as fp
from model.config import CONFIGS
from model.scene import LIGHT, Layout, Motion, Target, geometry_for, simulate, thermal_noise

LOSS_LIMIT = 0.5
PHASE_LIMIT = 3.0
POSITION_LIMIT = 0.25
WIDTH_LIMIT = 0.10
OVERSAMPLE = 16

# Without the records every target must miss a bar by this factor at least.
MOTION_MARGIN = 3.0

# motion at the specification's bounds, largest rate then largest offset
MOTION_BLOCKS = (("rate", 0.0), ("offset", math.pi / 2))


def cordic_gain():
    gain = 1.0
    for i in range(fp.CORDIC_STEPS):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain * 4 / 8


def chain_gain(config):
    """Bit-exact output over double-precision output, scale for scale"""
    halvings = sum(bin(s).count("1") for s in (
        config.range_fwd_scale, config.range_inv_scale, config.az_fwd_scale,
        config.doppler_scale, config.az_inv_scale))
    shifts = 3 * (config.load_shift - config.store_shift)
    return cordic_gain() ** 4 * 2.0 ** (shifts - halvings)


def run_chain(config, geometry, adc_h, adc_v, records=None):
    coefficients = coefgen.coefficients(config, geometry)
    registers = chain.Registers(**coefficients, motion=records is not None)
    out = chain.run(config, adc_h, adc_v, registers, records)
    re, im = out["pass3"]
    order = fp.bitrev_indices(config.az_log2)
    image = np.take(re + 1j * im, order, axis=-1)
    return image, out


# Targets across the swath

def quality_targets(config, geometry, amplitude=200.0):
    """Near edge to far edge, with a weak target at mid swath"""
    lay = Layout(config, geometry)
    block = config.n_az * lay.sweep_period
    beats = np.array([-9.2, -6.0, -3.0, 0.0, 3.0, 6.0, 9.2]) * 1e6
    steps = np.array([-0.06, 0.04, -0.02, 0.0, 0.02, -0.04, 0.06])
    targets = []
    for k, (beat, step) in enumerate(zip(beats, steps)):
        slant = geometry.reference_range + LIGHT * lay.delay(beat) / 2
        zero_doppler = block / 2 - lay.beam_offset(slant) + step * block
        gain = (amplitude, 0.6 * amplitude)
        targets.append(Target(slant, zero_doppler, gain, (0.7 * k, 2.0 - 0.5 * k)))
    # weak target, some 40 dB over the noise after focusing
    weak = amplitude / 100 if config.n_range >= 1024 else amplitude / 10
    mid = geometry.reference_range + LIGHT * lay.delay(1.5e6) / 2
    targets.append(Target(mid, block / 2 - lay.beam_offset(mid) - 0.1 * block,
                          (weak, weak), (0.0, 1.0)))
    return targets


# Measurements on one target

def _upsampled_cut(line, center, factor, inverse):
    """|line| at 1/factor spacing, centered on sample `center`

    The line is a DFT (or inverse DFT) of a sequence that fills the
    transform length without wrapping, so padding that sequence at its end
    gives the band-limited interpolation."""
    n = line.size
    padded = np.zeros(n * factor, dtype=np.complex128)
    if inverse:
        padded[:n] = np.fft.fft(line)
        fine = np.abs(np.fft.ifft(padded))
    else:
        padded[:n] = np.fft.ifft(line)
        fine = np.abs(np.fft.fft(padded))
    return np.roll(fine, n * factor // 2 - center * factor)


def _width_and_peak(line, center, inverse, factor=OVERSAMPLE):
    """-3 dB width and peak offset in samples"""
    fine = _upsampled_cut(line, center, factor, inverse)
    middle = fine.size // 2
    window = slice(middle - 2 * factor, middle + 2 * factor + 1)
    top = window.start + int(np.argmax(fine[window]))
    level = fine[top] / math.sqrt(2)
    left = top
    while fine[left] > level:
        left -= 1
    right = top
    while fine[right] > level:
        right += 1

    # interpolate both crossings
    left_x = left + (level - fine[left]) / (fine[left + 1] - fine[left])
    right_x = right - 1 + (fine[right - 1] - level) / (fine[right - 1] - fine[right])
    return (right_x - left_x) / factor, (top - middle) / factor


def azimuth_theory(config, geometry):
    """-3 dB width in sweeps of the antenna-weighted Doppler band"""
    lay = Layout(config, geometry)
    factor = 64
    doppler = lay.doppler(np.arange(config.n_az))
    weight = np.sinc(geometry.antenna_length * (doppler - geometry.doppler_centroid)
                     / (2 * geometry.speed)) ** 2
    response = np.zeros(config.n_az * factor, dtype=np.complex128)
    response[:config.n_az] = weight
    fine = np.abs(np.fft.ifft(response))
    fine = np.roll(fine, fine.size // 2)
    above = np.flatnonzero(fine >= fine.max() / math.sqrt(2))
    return (above[-1] - above[0] + 1) / factor


def range_theory(config, geometry, slant_range):
    """-3 dB width in bins of the part of the window that holds echo"""
    lay = Layout(config, geometry)
    return 0.886 * config.n_range / lay.valid_samples(slant_range)


def measure(config, geometry, targets, image, truth, gain):
    lay = Layout(config, geometry)
    rows = []
    for index, target in enumerate(targets):
        expect_p = lay.position_of(target.range)
        expect_m = lay.sample_of(target.time)
        for channel in range(2):
            ref = truth[channel]
            p0 = int(round(expect_p))
            m0 = int(round(expect_m)) % config.n_az
            lines = np.arange(p0 - 2, p0 + 3) % config.n_range
            samples = np.arange(m0 - 3, m0 + 4) % config.n_az
            patch = np.abs(ref[np.ix_(lines, samples)])
            i, j = np.unravel_index(np.argmax(patch), patch.shape)
            p, m = lines[i], samples[j]

            value = image[channel, p, m]
            loss = -20 * math.log10(abs(value) / (gain * abs(ref[p, m])))
            phase = math.degrees(np.angle(value / ref[p, m]))
            range_width, range_peak = _width_and_peak(ref[:, m], p, False)
            az_width, az_peak = _width_and_peak(ref[p, :], m, True)
            chain_width, _ = _width_and_peak(image[channel, p, :], m, True)
            rows.append({
                "target": index, "channel": "HV"[channel],
                "range": target.range, "line": p, "sample": m,
                "beat": geometry.beat_offset + lay.chirp_rate * 2 * (target.range - geometry.reference_range) / LIGHT,
                "loss": loss, "phase": phase,
                "range_error": (p + range_peak) - expect_p,
                "azimuth_error": ((m + az_peak - expect_m + config.n_az / 2) % config.n_az) - config.n_az / 2,
                "range_width": range_width, "azimuth_width": az_width,
                "range_theory": range_theory(config, geometry, target.range),
                "chain_azimuth_width": chain_width,
                "peak_db": 20 * math.log10(abs(ref[p, m]) * gain + 1e-30),
            })
    return rows


def evaluate(config, geometry, targets, seed=1, noise=None, log=print):
    log("simulating raw data")
    adc_h, adc_v = simulate(config, geometry, targets, seed=seed, noise=noise)
    log("running the bit-exact chain")
    image, out = run_chain(config, geometry, adc_h, adc_v)
    log("focusing in double precision")
    truth = reference.focus_pair(config, geometry, adc_h, adc_v)
    rows = measure(config, geometry, targets, image, truth, chain_gain(config))
    return rows, out, (adc_h, adc_v, image, truth)


def stage_levels(config, out):
    """Largest |I| or |Q| at each bank, as a fraction of 16-bit full scale"""
    levels = {}
    for name in ("capture", "bank0", "bank1", "bank2"):
        re, im = out[name]
        levels[name] = max(int(np.abs(re).max()), int(np.abs(im).max())) / 32768
    re, im = out["pass3"]
    levels["pass3"] = max(int(np.abs(re).max()), int(np.abs(im).max())) / 131072
    return levels


def bank_gains(config):
    """Bit-exact over double-precision gain at banks 0, 1 and 2"""
    def halvings(schedule):
        return bin(schedule).count("1")
    gain = cordic_gain() * 2.0 ** -(halvings(config.range_fwd_scale)
                                    + halvings(config.range_inv_scale) + config.store_shift)
    gains = {"bank0": gain}
    gain *= 2.0 ** (config.load_shift - halvings(config.az_fwd_scale) - config.store_shift)
    gains["bank1"] = gain
    gain *= cordic_gain() ** 2 * 2.0 ** (config.load_shift - halvings(config.doppler_scale)
                                         - config.store_shift)
    gains["bank2"] = gain
    return gains


def noise_figure(config, geometry, seed=2):
    """Rounding error over thermal noise at each bank and at the output, dB"""
    adc_h, adc_v = simulate(config, geometry, [], seed=seed)
    image, out = run_chain(config, geometry, adc_h, adc_v)
    stages = {}
    truth = chain_gain(config) * reference.focus(config, geometry, adc_h, stages=stages)
    figures = {}
    for name, gain in bank_gains(config).items():
        re, im = out[name]
        expect = gain * stages[name]
        error = np.mean(np.abs(re[0] + 1j * im[0] - expect) ** 2)
        figures[name] = 10 * math.log10(error / np.mean(np.abs(expect) ** 2))
    thermal = np.mean(np.abs(truth) ** 2)
    figures["pass3"] = 10 * math.log10(np.mean(np.abs(image[0] - truth) ** 2) / thermal)
    excess = 10 * math.log10(np.mean(np.abs(image[0]) ** 2) / thermal)
    return figures, excess, math.sqrt(thermal / 2)


def full_scale_target(config, geometry):
    """The strongest point target the ADC passes, on a bin near the near edge"""
    lay = Layout(config, geometry)
    block = config.n_az * lay.sweep_period
    beat = round(-9.0e6 / lay.bin_spacing) * lay.bin_spacing
    slant = geometry.reference_range + LIGHT * lay.delay(beat) / 2
    return [Target(slant, block / 2 - lay.beam_offset(slant), (2047.0 - 4 * geometry.noise,) * 2)]


def bound_motion(phase):
    """Cross-track and vertical motion at the specification's Motion bounds"""
    return Motion(cross_track=-0.010, vertical=0.0035, period=1.0, phase=phase)


def _peak_offset(image, line, sample, reach=4):
    """Lines and samples from (line, sample) to the largest cell nearby"""
    lines = (line + np.arange(-reach, reach + 1)) % image.shape[0]
    samples = (sample + np.arange(-reach, reach + 1)) % image.shape[1]
    patch = np.abs(image[np.ix_(lines, samples)])
    i, j = np.unravel_index(np.argmax(patch), patch.shape)
    return int(i) - reach, int(j) - reach


def motion_figures(config, geometry, targets, truth, seed=1, log=print, plant=None):
    """Rows of each motion block, focused with and without the records

    The truth is the focus of the scene at rest with the same noise. The
    records rotate the receiver noise along with the echoes, so a
    compensated block is compared with a truth whose noise has passed the
    same rotation. Otherwise the two noise fields would differ, and the
    weak target would be judged on thermal noise that no focuser removes."""
    gain = chain_gain(config)
    phases = coefgen.exact_phases(config, geometry)
    noise = thermal_noise(config, geometry, seed)
    if noise[0] is not None:
        still = np.stack([reference.focus(config, geometry, n, phases) for n in noise])
    results = []
    for name, phase in MOTION_BLOCKS:
        motion = bound_motion(phase)
        log(f"motion block '{name}': simulating raw data")
        adc_h, adc_v = simulate(config, geometry, targets, seed=seed, motion=motion)
        records = coefgen.motion_records(config, geometry, motion)
        if plant == "sign":
            records = -records
        error = coefgen.record_error(config, geometry, motion, records)
        log(f"motion block '{name}': worst record fit error {error:.4f} deg, "
            f"largest |r2| {int(np.abs(records[:, 2]).max())}")
        rotated = truth
        if noise[0] is not None:
            turned = dict(phases, rvp=phases["rvp"][None, :] + coefgen.record_phase(records, config.n_range))
            moved = np.stack([reference.focus(config, geometry, n, turned) for n in noise])
            rotated = truth - still + moved
        for compensated in (True, False):
            log(f"motion block '{name}': running the chain {'with' if compensated else 'without'} records")
            image, _ = run_chain(config, geometry, adc_h, adc_v, records if compensated else None)
            rows = measure(config, geometry, targets, image, rotated if compensated else truth, gain)
            for row in rows:
                row["chain_peak"] = _peak_offset(image["HV".index(row["channel"])], row["line"], row["sample"])
            results.append((name, compensated, rows))
    return results


def motion_report(results):
    """Print the motion rows, returns (checks, failed)"""
    checks = failed = 0
    worst_loss = worst_phase = 0.0
    least_miss = math.inf
    print(f"{'block':>6} {'rec':>3} {'tgt':>3} {'ch':>2} {'beat MHz':>8} {'loss dB':>8} {'phase deg':>9} "
          f"{'peak dp':>7} {'peak dm':>7}")
    for name, compensated, rows in results:
        for row in rows:
            loss, phase = row["loss"], row["phase"]
            if compensated:
                bad = abs(loss) > LOSS_LIMIT or abs(phase) > PHASE_LIMIT
                note = "  LOSS OR PHASE" if bad else ""
                worst_loss = max(worst_loss, abs(loss))
                worst_phase = max(worst_phase, abs(phase))
            else:
                # the records must be needed, by a clear margin
                miss = max(abs(loss) / LOSS_LIMIT, abs(phase) / PHASE_LIMIT)
                least_miss = min(least_miss, miss)
                bad = miss <= MOTION_MARGIN
                note = "  NOT TOLD APART" if bad else ""
            failed += bad
            checks += 1
            print(f"{name:>6} {'yes' if compensated else 'no':>3} {row['target']:3d} {row['channel']:>2} "
                  f"{row['beat'] / 1e6:8.2f} {loss:8.3f} {phase:9.3f} {row['chain_peak'][0]:7d} "
                  f"{row['chain_peak'][1]:7d}{note}")
    print(f"with the records: worst loss {worst_loss:.3f} dB, worst phase {worst_phase:.3f} deg; "
          f"without them the least miss is {least_miss:.1f} times a bar (must exceed {MOTION_MARGIN:.0f})")
    return checks, failed


def main(argv=None):
    parser = argparse.ArgumentParser(description="bit-exact chain against the double-precision focus")
    parser.add_argument("--config", default="full", choices=sorted(CONFIGS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--noise", type=float, help="ADC noise, LSB rms")
    parser.add_argument("--no-motion", action="store_true", help="leave out the motion blocks")
    parser.add_argument("--plant", choices=["sign"], help="negate the records, which must fail")
    args = parser.parse_args(argv)
    cfg = CONFIGS[args.config]
    geo = geometry_for(cfg)
    if args.noise is not None:
        geo = replace(geo, noise=args.noise)
    start = time.time()

    def log(text):
        print(f"[{time.time() - start:6.1f} s] {text}", flush=True)

    log(f"ADC noise {geo.noise:.1f} LSB rms")
    _, errors = coefgen.fit(cfg, geo)
    log("worst fit error, deg: " + ", ".join(f"{k} {v:.4f}" for k, v in errors.items()))

    targets = quality_targets(cfg, geo)
    rows, out, (_, _, _, truth) = evaluate(cfg, geo, targets, seed=args.seed, log=log)
    theory = azimuth_theory(cfg, geo)
    log(f"theory -3 dB azimuth width {theory:.3f} sweeps")
    print(f"{'tgt':>3} {'ch':>2} {'beat MHz':>8} {'line':>5} {'sample':>6} {'loss dB':>8} "
          f"{'phase deg':>9} {'dr bin':>7} {'da swp':>7} {'wr/th':>6} {'wa/th':>6}")
    failed = 0
    checks = 0
    for row in rows:
        bad = abs(row["loss"]) > LOSS_LIMIT or abs(row["phase"]) > PHASE_LIMIT
        range_ratio = row["range_width"] / row["range_theory"]
        az_ratio = row["azimuth_width"] / theory
        blurred = (abs(row["range_error"]) > POSITION_LIMIT or abs(row["azimuth_error"]) > POSITION_LIMIT
                   or abs(range_ratio - 1) > WIDTH_LIMIT or abs(az_ratio - 1) > WIDTH_LIMIT)
        failed += bad + blurred
        checks += 2
        print(f"{row['target']:3d} {row['channel']:>2} {row['beat'] / 1e6:8.2f} {row['line']:5d} "
              f"{row['sample']:6d} {row['loss']:8.3f} {row['phase']:9.3f} {row['range_error']:7.3f} "
              f"{row['azimuth_error']:7.3f} {range_ratio:6.3f} {az_ratio:6.3f}"
              + ("  LOSS OR PHASE" if bad else "") + ("  FOCUS" if blurred else ""))
    saturation = {k: int(np.sum(v)) for k, v in out["saturation"].items() if k in chain.UNIT_STAGES}
    log(f"saturation counts: {saturation}")

    log("full-scale target")
    _, strong, _ = evaluate(cfg, geo, full_scale_target(cfg, geo), seed=args.seed, log=log)
    levels = stage_levels(cfg, strong)
    saturation = {k: int(np.sum(v)) for k, v in strong["saturation"].items() if k in chain.UNIT_STAGES}
    log("peak levels: " + ", ".join(f"{k} {v:.3f}" for k, v in levels.items()))
    log(f"saturation counts: {saturation}")
    failed += sum(saturation.values()) > 0
    checks += 1

    log("noise only")
    figures, excess, sigma = noise_figure(cfg, geo)
    log("rounding error over thermal noise: "
        + ", ".join(f"{k} {v:+.1f} dB" for k, v in figures.items()))
    log(f"thermal noise {sigma:.2f} LSB rms per component at the pass 3 output, "
        f"image noise {excess:+.2f} dB over it")

    if not args.no_motion:
        log("motion at the bounds, against the focus of the scene without motion")
        if args.plant:
            log(f"planted fault: {args.plant}")
        results = motion_figures(cfg, geo, targets, truth, seed=args.seed, log=log, plant=args.plant)
        motion_checks, motion_failed = motion_report(results)
        checks += motion_checks
        failed += motion_failed

    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    log(f"working tree on top of {head}")
    print(f"{checks - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
