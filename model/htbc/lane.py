"""One lane: the cleanup pass at plane p, SigProp and MagRef at p - 1, lengths and distortions."""

from .cleanup import encode_cleanup
from .packer import (BackwardStuffer, ForwardStuffer, pack_magref, pack_magsgn, pack_mel_vlc,
                     pack_sigprop)
from .refine import magref, sigprop, split


def energy(magnitude):
    """S(m): (16 + f)^2 << 2e, with e the position of the leading one and f the four bits below it."""
    exponent = magnitude.bit_length() - 1
    fraction = ((magnitude << 4) >> exponent) & 0xF
    return (16 + fraction) ** 2 << (2 * exponent)


def residual(plane):
    """R(p): the estimate left for a sample that is significant from plane p on."""
    return 21 << (2 * plane)


def distortions(samples, plane, newly):
    """Cumulative distortion reductions after one, two and three passes."""
    magnitude, _ = split(samples)
    values = [int(m) for m in magnitude.flat]
    significant = [m for m in values if m >> plane]
    cleanup = sum(energy(m) - residual(plane) for m in significant)
    if plane == 0:
        return [cleanup] * 3
    new_values = [int(m) for m in magnitude[newly]]
    sigprop_sum = sum(energy(m) - residual(plane - 1) for m in new_values)
    magref_sum = len(significant) * (residual(plane) - residual(plane - 1))
    first = cleanup
    second = first + sigprop_sum
    third = second + magref_sum
    return [first, second, third]


def code_lane(samples, plane):
    """Code one lane of a 32x32 block of sign-magnitude words at cleanup plane `plane`."""
    cleanup = encode_cleanup(samples, plane)
    magsgn = pack_magsgn(cleanup["magsgn"])
    mel, vlc = pack_mel_vlc(cleanup["mel"], cleanup["vlc"])
    vlc_head, vlc = vlc[:2], vlc[2:]

    sigprop_bits, _, newly = sigprop(samples, plane)
    streams = {
        "magsgn": magsgn,
        "mel": mel,
        "vlc": vlc,
        "sigprop": pack_sigprop(sigprop_bits),
        "magref": pack_magref(magref(samples, plane)),
        "vlc_head": vlc_head,
    }

    cleanup_length = len(magsgn) + len(mel) + len(vlc) + len(vlc_head)
    with_sigprop = cleanup_length + len(streams["sigprop"])
    with_magref = with_sigprop + len(streams["magref"])
    return {
        "streams": streams,
        "length": [cleanup_length, with_sigprop, with_magref],
        "distortion": distortions(samples, plane, newly),
    }


def closing(samples, plane):
    """Whether a lane closes with only VLC byte 0 made, and how its open MEL and VLC bytes meet."""
    bits = encode_cleanup(samples, plane)
    mel = ForwardStuffer(msb_first=True)
    mel.extend(bits["mel"])
    vlc = BackwardStuffer(vlc=True)
    vlc.extend(bits["vlc"])
    if not mel.mask():
        meeting = "MEL empty"
    elif not vlc.mask():
        meeting = "VLC empty"
    elif mel.mask() & vlc.mask():
        meeting = "overlap"
    elif (mel.value | vlc.value) == 0xFF:
        meeting = "0xFF"
    else:
        meeting = "fit"
    return len(vlc.data) == 1, meeting


def layout_segments(streams, passes):
    """The writer's cleanup and refinement segments for 1, 2 or 3 kept passes."""
    cleanup = streams["magsgn"] + streams["mel"] + streams["vlc"][::-1] + streams["vlc_head"][::-1]
    if passes <= 1:
        return cleanup, b""
    if passes == 2:
        return cleanup, streams["sigprop"]
    return cleanup, streams["sigprop"] + streams["magref"][::-1]
