# OFDM test signal for the ICI canceller

from dataclasses import dataclass, field

import numpy as np

from icic_model import (BRANCHES, DVB_T2, ISDB_T, Config, active_carriers, first_pilot,
                        pilot_pattern, pilot_signs)

FFT_SIZES = {DVB_T2: {0: 1024, 1: 2048, 2: 4096, 3: 8192, 4: 8192},
             ISDB_T: {0: 2048, 1: 4096, 2: 8192}}
GUARD_FRACTIONS = (1 / 32, 1 / 16, 1 / 8, 1 / 4, 1 / 128, 19 / 128, 19 / 256, 0)

# Scattered and edge pilot amplitude per PATTERN code (EN 302 755, section 9.2.3.2)
DVB_T2_PILOT_AMPLITUDES = (4 / 3, 4 / 3, 7 / 4, 7 / 4, 7 / 3, 7 / 3, 7 / 3, 7 / 3)
DVB_T2_P2_PILOT_AMPLITUDE = np.sqrt(37) / 5
ISDB_T_PILOT_AMPLITUDE = 4 / 3

FULL_SCALE = 2047
TARGET_RMS = 400.0


@dataclass
class SymbolPlan:
    config: Config
    frame: bool
    index: int
    event: int = 0
    guard: int = None

    @property
    def signal_guard(self):
        return self.config.gi if self.guard is None else self.guard


@dataclass
class FadingChannel:
    """Multipath with Doppler; delays in samples, doppler in cycles per sample."""
    delays: tuple
    powers: tuple
    doppler: float
    rician_k: float = 2.0
    rays: int = 12

    def paths(self, rng, length):
        time = np.arange(length)
        paths = []
        for number, (delay, power) in enumerate(zip(self.delays, self.powers)):
            angles = rng.uniform(0, 2 * np.pi, self.rays)
            phases = rng.uniform(0, 2 * np.pi, self.rays)
            rate = 2 * np.pi * self.doppler * np.cos(angles)
            scatter = np.exp(1j * (np.outer(time, rate) + phases)).sum(axis=1) / np.sqrt(self.rays)
            if number == 0 and self.rician_k:
                line = np.exp(1j * (2 * np.pi * self.doppler * np.cos(rng.uniform(0, 2 * np.pi))
                                    * time + rng.uniform(0, 2 * np.pi)))
                gains = (np.sqrt(self.rician_k) * line + scatter) / np.sqrt(1 + self.rician_k)
            else:
                gains = scatter
            paths.append((delay, np.sqrt(power) * gains))
        return paths


@dataclass
class LinearChannel:
    """Flat channel whose gain changes linearly, by `change` per `window` samples."""
    start: complex
    change: complex
    window: int

    def paths(self, rng, length):
        return [(0, self.start + self.change * np.arange(length) / self.window)]


@dataclass
class StaticChannel:
    delays: tuple
    gains: tuple

    def paths(self, rng, length):
        return [(delay, np.full(length, gain, dtype=complex))
                for delay, gain in zip(self.delays, self.gains)]


@dataclass
class Signal:
    plans: list
    data: list = field(default_factory=list)
    reference: list = field(default_factory=list)
    coefficient: list = field(default_factory=list)
    data_carriers: list = field(default_factory=list)


def qam64(rng, count):
    levels = np.array([-7, -5, -3, -1, 1, 3, 5, 7]) / np.sqrt(42)
    return levels[rng.integers(0, 8, count)] + 1j * levels[rng.integers(0, 8, count)]


def symbol_cells(plan, rng, pn):
    config = plan.config
    count = active_carriers(config.standard, config.fft_mode)
    cells = qam64(rng, count)
    is_data = np.ones(count, dtype=bool)
    signs = np.array(pilot_signs(config.standard, config.fft_mode), dtype=float)
    _, dy, period, _ = pilot_pattern(config.standard, config.pattern)

    # Place scattered, edge and P2 pilots
    if config.standard == ISDB_T:
        pilots = np.arange(first_pilot(ISDB_T, config.fft_mode, 0, plan.index % dy), count, period)
        pilots = np.append(pilots, count - 1)
        amplitude = ISDB_T_PILOT_AMPLITUDE
    else:
        signs = signs * (1 - 2 * pn)
        if plan.index < config.num_p2:
            pilots = np.arange(0, count, 3)
            amplitude = DVB_T2_P2_PILOT_AMPLITUDE
        else:
            start = first_pilot(DVB_T2, config.fft_mode, config.pattern, plan.index % dy)
            pilots = np.append(np.arange(start, count, period), [0, count - 1])
            amplitude = DVB_T2_PILOT_AMPLITUDES[config.pattern]
    cells[pilots] = amplitude * signs[pilots]
    is_data[pilots] = False
    return cells, is_data


def generate(plans, channels, seed, snr_db=35.0, level=TARGET_RMS):
    """Make the quantized FFT outputs of every branch; channels holds one per branch."""
    rng = np.random.default_rng(seed)
    signal = Signal(plans=plans)

    # Build the transmitted stream
    stream = []
    windows = []
    cells_per_symbol = []
    position = 0
    for plan in plans:
        config = plan.config
        size = FFT_SIZES[config.standard][config.fft_mode]
        count = active_carriers(config.standard, config.fft_mode)
        guard = int(round(size * GUARD_FRACTIONS[plan.signal_guard]))
        cells, is_data = symbol_cells(plan, rng, int(rng.integers(0, 2)))
        bins = (np.arange(count) - (count - 1) // 2) % size
        spectrum = np.zeros(size, dtype=complex)
        spectrum[bins] = cells
        body = np.fft.ifft(spectrum) * np.sqrt(size)
        stream.append(np.concatenate([body[size - guard:], body]))
        windows.append((position + guard, size, bins))
        cells_per_symbol.append(cells)
        signal.data_carriers.append(is_data)
        position += guard + size
    transmitted = np.concatenate(stream)
    length = len(transmitted)

    # Pass each branch through its channel
    received = []
    references = []
    coefficients = []
    for branch in range(BRANCHES):
        paths = channels[branch].paths(rng, length)
        output = np.zeros(length, dtype=complex)
        for delay, gains in paths:
            output[delay:] += gains[delay:] * transmitted[:length - delay]
        noise_power = 10 ** (-snr_db / 10) * np.mean(np.abs(output) ** 2)
        output += np.sqrt(noise_power / 2) * (rng.standard_normal(length)
                                              + 1j * rng.standard_normal(length))

        symbols = []
        ideal = []
        changes = []
        for (start, size, bins), cells in zip(windows, cells_per_symbol):
            spectrum = np.fft.fft(output[start:start + size]) / np.sqrt(size)
            symbols.append(spectrum[bins])

            # Fit each path over the window for the mean response and its change
            ramp = np.arange(size) / size - (size - 1) / (2 * size)
            mean_response = np.zeros(len(bins), dtype=complex)
            change = np.zeros(len(bins), dtype=complex)
            for delay, gains in paths:
                rotation = np.exp(-2j * np.pi * delay * bins / size)
                window = gains[start:start + size]
                mean_response += window.mean() * rotation
                change += np.dot(ramp, window) / np.dot(ramp, ramp) * rotation
            ideal.append(mean_response * cells)
            changes.append(change / mean_response)
        received.append(symbols)
        references.append(ideal)
        coefficients.append(changes)

    # Scale each branch to 12 bits with clipping
    for branch in range(BRANCHES):
        power = np.mean(np.concatenate([np.abs(y) ** 2 for y in received[branch]]))
        scale = level / np.sqrt(power)
        received[branch] = [quantize(y * scale) for y in received[branch]]
        references[branch] = [y * scale for y in references[branch]]
    for number in range(len(plans)):
        signal.data.append([received[branch][number] for branch in range(BRANCHES)])
        signal.reference.append([references[branch][number] for branch in range(BRANCHES)])
        signal.coefficient.append([coefficients[branch][number] for branch in range(BRANCHES)])
    return signal


def quantize(values):
    real = np.clip(np.round(values.real), -FULL_SCALE - 1, FULL_SCALE).astype(int)
    imag = np.clip(np.round(values.imag), -FULL_SCALE - 1, FULL_SCALE).astype(int)
    return real.tolist(), imag.tolist()


def doppler_per_sample(doppler_tu, fft_size):
    return doppler_tu / fft_size


def mer_db(outputs, references, masks):
    """Modulation error ratio over the data carriers of the given symbols."""
    signal_power = 0.0
    error_power = 0.0
    for (out_re, out_im), reference, mask in zip(outputs, references, masks):
        values = np.array(out_re, dtype=float) + 1j * np.array(out_im, dtype=float)
        signal_power += np.sum(np.abs(reference[mask]) ** 2)
        error_power += np.sum(np.abs(values[mask] - reference[mask]) ** 2)
    return 10 * np.log10(signal_power / error_power)
