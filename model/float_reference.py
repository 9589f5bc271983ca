"""Float64 attention of one pass, for comparison with the bit-exact model."""

import numpy as np

from model import prawn_model as pm
from model import prawn_numerics as nm


def dequantized_queries(result):
    values = result.query_values * np.exp2(result.query_scales - 127.0)[:, :, None]
    return values.reshape(pm.HEADS, pm.Q_ELEMENTS)


def bf16_queries(queries):
    return np.array([[float(nm.bf16_value(int(x))) for x in row] for row in queries])


def attention(query_values, tokens, weights, scale):
    """(y, magnitude) of shape (16, D); magnitude is sum |w| |o| of each row."""
    count = tokens.count
    latent_scale = np.exp2(tokens.scales[:, : pm.LATENT_BLOCKS] - 127.0)[:, :, None]
    rotary_scale = np.exp2(tokens.scales[:, pm.LATENT_BLOCKS :] - 127.0)[:, :, None]
    latent = (pm.K4_TABLE[tokens.latent].reshape(count, pm.LATENT_BLOCKS, 32) / 2.0 * latent_scale)
    rotary = (pm.K8_TABLE[tokens.rotary].reshape(count, 2, 32) / 512.0 * rotary_scale)
    latent = latent.reshape(count, pm.LATENT)
    keys = np.concatenate([latent, rotary.reshape(count, pm.ROTARY)], axis=1)

    scores = query_values @ keys.T * float(nm.fp32_value(scale))
    p = np.exp2(scores - scores.max(axis=1, keepdims=True))
    o = (p @ latent) / p.sum(axis=1, keepdims=True)

    w = pm.K8_TABLE[weights.codes] / 512.0 * np.exp2(weights.scales - 127.0)[..., None]
    w = w.reshape(pm.HEADS, weights.rows, pm.LATENT)
    y = np.einsum("hri,hi->hr", w, o)
    magnitude = np.einsum("hri,hi->hr", np.abs(w), np.abs(o))
    return y, magnitude


def bf16_float(h):
    if nm.bf16_is_special(h):
        return float("nan") if h & 0x7F else float("-inf") if h >> 15 else float("inf")
    return float(nm.bf16_value(h))


def bf16_results(results):
    return np.array([[bf16_float(int(x)) for x in row] for row in results])
