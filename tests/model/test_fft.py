import numpy as np
import pytest

from model.fft import address_map, radix2_stage, radix4_stage, spectrum, stages, total_shift, transform
from model.rounding import neg16, rhe, sat16
from model.twiddle import lookup

# Largest error against numpy.fft for noise at 1/8 of full scale, in output LSB
MAX_ERROR = 10
RMS_ERROR = 3


def noise(rng, size, rms=4096):
    values = rng.normal(size=(2, size)) * rms / np.sqrt(2)
    return np.rint(values).astype(np.int64)


def scalar_rotate(real, imag, angle):
    angle %= 8192
    if angle % 2048 == 0:
        quadrant = angle // 2048
        return [(real, imag), (imag, neg16(real)), (neg16(real), neg16(imag)), (neg16(imag), real)][quadrant]
    cosine, sine = (int(v) for v in lookup(angle))
    return sat16(rhe(real * cosine + imag * sine, 15)), sat16(rhe(imag * cosine - real * sine, 15))


def scalar_transform(real, imag):
    """The stage equations of the specification, one butterfly at a time."""
    x = [(int(r), int(i)) for r, i in zip(real, imag)]
    size = len(x)
    spans, radix2 = stages(size)
    for span in spans:
        quarter = span // 4
        for base in range(0, size, span):
            for j in range(quarter):
                a = [x[base + j + m * quarter] for m in range(4)]
                t0 = (a[0][0] + a[2][0], a[0][1] + a[2][1])
                t1 = (a[0][0] - a[2][0], a[0][1] - a[2][1])
                t2 = (a[1][0] + a[3][0], a[1][1] + a[3][1])
                t3 = (a[1][0] - a[3][0], a[1][1] - a[3][1])
                y = [
                    (t0[0] + t2[0], t0[1] + t2[1]),
                    (t1[0] + t3[1], t1[1] - t3[0]),
                    (t0[0] - t2[0], t0[1] - t2[1]),
                    (t1[0] - t3[1], t1[1] + t3[0]),
                ]
                for m in range(4):
                    z = (sat16(rhe(y[m][0], 1)), sat16(rhe(y[m][1], 1)))
                    x[base + j + m * quarter] = scalar_rotate(z[0], z[1], j * m * 8192 // span)
    if radix2:
        for base in range(0, size, 2):
            a0, a1 = x[base], x[base + 1]
            x[base] = (sat16(a0[0] + a1[0]), sat16(a0[1] + a1[1]))
            x[base + 1] = (sat16(a0[0] - a1[0]), sat16(a0[1] - a1[1]))
    return np.array([v[0] for v in x]), np.array([v[1] for v in x])


@pytest.mark.parametrize("size", [2048, 4096, 8192])
def test_against_numpy(size):
    rng = np.random.default_rng(size)
    real, imag = noise(rng, size)
    out_real, out_imag = spectrum(real, imag)
    expect = np.fft.fft(real + 1j * imag) / 2 ** total_shift(size)
    error = np.abs(out_real + 1j * out_imag - expect)
    assert error.max() <= MAX_ERROR
    assert np.sqrt(np.mean(error**2)) <= RMS_ERROR


@pytest.mark.parametrize("size", [2048, 4096])
def test_vector_form_matches_stage_equations(size):
    rng = np.random.default_rng(7)
    real, imag = noise(rng, size, rms=20000)
    real[:16] = 32767
    imag[:16] = -32768
    vector = transform(real, imag)
    scalar = scalar_transform(real, imag)
    assert np.array_equal(vector[0], scalar[0]) and np.array_equal(vector[1], scalar[1])


def test_address_map_2k():
    f = np.arange(2048)
    digits = [f % 4, f // 4 % 4, f // 16 % 4, f // 64 % 4, f // 256 % 4, f // 1024]
    expect = 512 * digits[0] + 128 * digits[1] + 32 * digits[2] + 8 * digits[3] + 2 * digits[4] + digits[5]
    assert np.array_equal(address_map(2048), expect)


@pytest.mark.parametrize("size", [2048, 4096, 8192])
def test_tone_lands_at_its_address(size):
    address = address_map(size)
    assert np.array_equal(np.sort(address), np.arange(size))
    n = np.arange(size)
    for tone in (1, 3, size // 2 - 5, size - 1):
        angle = 2 * np.pi * tone * n / size
        real = np.rint(200 * np.cos(angle)).astype(np.int64)
        imag = np.rint(200 * np.sin(angle)).astype(np.int64)
        buffer_real, buffer_imag = transform(real, imag)
        magnitude = np.abs(buffer_real + 1j * buffer_imag)
        assert np.argmax(magnitude) == address[tone]


def test_stages_keep_the_power():
    rng = np.random.default_rng(3)
    real, imag = noise(rng, 2048)
    power = np.mean(real.astype(float) ** 2 + imag**2)
    for span in (2048, 512, 128):
        real, imag = radix4_stage(real, imag, span)
        assert 0.9 < np.mean(real.astype(float) ** 2 + imag**2) / power < 1.1
    real, imag = radix2_stage(real, imag)
    assert 1.8 < np.mean(real.astype(float) ** 2 + imag**2) / power < 2.2
