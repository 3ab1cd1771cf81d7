#!/usr/bin/env python3
# =============================================================================
# generate_cases.py : test files for the decoder testbench
# =============================================================================

import argparse
import io
import os
import sys

import numpy as np
from PIL import Image, ImageDraw

import reference
import vp8l_writer as writer
import webp_model
from vp8l_writer import (COLOR_INDEXING, CROSS_COLOR, PREDICTOR, SUBTRACT_GREEN, BitWriter,
                         CodeOptions, ImageOptions, Tokenizer, Transform, encode, riff_container)

GENERATOR = "model/generate_cases.py"
ALPHABET_GREEN = 280


class Case:
    def __init__(self, name, group, purpose, data, runs=False, costs=None, beats=None):
        self.name = name
        self.group = group
        self.purpose = purpose
        self.data = data
        self.runs = runs
        self.costs = costs
        self.beats = beats
        self.result = None


CASES = []


def add(name, group, purpose, data, runs=False, costs=None, beats=None):
    CASES.append(Case(name, group, purpose, data, runs, costs, beats))


def to_argb(array):
    array = np.asarray(array).astype(np.uint32)
    if array.shape[2] == 3:
        alpha = np.full(array.shape[:2], 255, np.uint32)
    else:
        alpha = array[..., 3]
    argb = (alpha << 24) | (array[..., 0] << 16) | (array[..., 1] << 8) | array[..., 2]
    return [int(value) for value in argb.reshape(-1)]


def random_pixels(rng, count, colors=None, opaque=False):
    if colors:
        table = [int(value) for value in rng.integers(0, 1 << 32, colors, dtype=np.uint64)]
        pixels = [table[i] for i in rng.integers(0, colors, count)]
    else:
        pixels = [int(value) for value in rng.integers(0, 1 << 32, count, dtype=np.uint64)]
    if opaque:
        pixels = [value | 0xFF000000 for value in pixels]
    return pixels


# =============================================================================
# Drawing
# =============================================================================

class Glyphs:
    """Fixed set of 5x7 glyphs drawn with one level of edge smoothing."""

    def __init__(self, rng, count=40):
        self.shapes = []
        for _ in range(count):
            shape = (rng.random((7, 5)) < 0.45).astype(np.float32)
            shape[:, 0] = np.maximum(shape[:, 0], rng.random(7) < 0.5)
            self.shapes.append(shape)

    def text(self, array, x, y, length, color, rng, spacing=6):
        height, width = array.shape[:2]
        for i in range(length):
            if rng.random() < 0.15:
                continue
            shape = self.shapes[int(rng.integers(len(self.shapes)))]
            left = x + i * spacing
            if left + 5 > width or y + 7 > height:
                break
            soft = np.zeros((9, 7), np.float32)
            soft[1:8, 1:6] = shape
            soft = np.maximum(soft, 0.35 * (np.roll(soft, 1, 1) * (soft == 0)))
            region = array[y - 1 + 1:y + 7, left:left + 5, :3].astype(np.float32)
            weight = soft[1:8, 1:6, None][:region.shape[0], :region.shape[1]]
            blended = region * (1 - weight) + np.array(color, np.float32) * weight
            array[y:y + 7, left:left + 5, :3] = np.round(blended).astype(np.uint8)


def gradient(width, height, top, bottom):
    t = np.linspace(0, 1, height)[:, None, None]
    values = np.array(top, np.float32) * (1 - t) + np.array(bottom, np.float32) * t
    return np.repeat(np.round(values), width, axis=1).astype(np.uint8)


def draw_icon(size, rng):
    scale = 4
    image = Image.new("RGBA", (size * scale, size * scale), (0, 0, 0, 0))
    draw = ImageDraw.Draw(image)
    color = tuple(int(v) for v in rng.integers(40, 230, 3)) + (255,)
    accent = tuple(int(v) for v in rng.integers(0, 256, 3)) + (255,)
    kind = int(rng.integers(3))
    full = size * scale - 1
    if kind == 0:
        draw.ellipse([2, 2, full - 2, full - 2], fill=color, outline=(30, 30, 30, 255), width=3)
        draw.ellipse([full // 3, full // 3, 2 * full // 3, 2 * full // 3], fill=accent)
    elif kind == 1:
        draw.rounded_rectangle([2, 2, full - 2, full - 2], radius=8, fill=color)
        draw.line([6, full - 6, full - 6, 6], fill=accent, width=5)
    else:
        draw.polygon([(full // 2, 2), (full - 2, full - 2), (2, full - 2)], fill=color)
        draw.rectangle([full // 2 - 3, full // 3, full // 2 + 3, 2 * full // 3], fill=accent)
    return np.asarray(image.resize((size, size), Image.BOX))


def paste(array, icon, x, y):
    x, y = max(x, 0), max(y, 0)
    icon = icon[:array.shape[0] - y, :array.shape[1] - x]
    height, width = icon.shape[:2]
    alpha = icon[..., 3:4].astype(np.float32) / 255
    region = array[y:y + height, x:x + width, :3].astype(np.float32)
    array[y:y + height, x:x + width, :3] = np.round(
        region * (1 - alpha) + icon[..., :3] * alpha).astype(np.uint8)


def ui_window(rng, glyphs, width, height):
    array = gradient(width, height, (40, 90, 140), (20, 50, 90))
    left, top, right, bottom = 6, 5, width - 8, height - 6
    array[top:bottom, left:right] = (236, 236, 236)
    array[top:bottom, left] = array[top:bottom, right - 1] = (120, 120, 120)
    array[top, left:right] = array[bottom - 1, left:right] = (120, 120, 120)
    array[top + 1:top + 11, left + 1:right - 1] = gradient(right - left - 2, 10,
                                                           (70, 130, 210), (40, 90, 170))
    glyphs.text(array, left + 4, top + 2, 8, (255, 255, 255), rng)
    for i, color in enumerate(((230, 80, 70), (240, 190, 60), (90, 190, 90))):
        x = right - 10 - 9 * i
        array[top + 3:top + 8, x:x + 6] = color
    body_top = top + 14
    for row in range((bottom - body_top - 14) // 9):
        glyphs.text(array, left + 5, body_top + row * 9, int(rng.integers(6, 16)),
                    (30, 30, 30), rng)
    for i in range(3):
        x = right - 26 - 24 * i
        y = bottom - 12
        array[y:y + 9, x:x + 20] = (210, 214, 222)
        array[y, x:x + 20] = (160, 160, 170)
        glyphs.text(array, x + 3, y + 1, 3, (20, 20, 20), rng)
    paste(array, draw_icon(12, rng), left + 3, bottom - 14)
    return array


def ui_text_page(rng, glyphs, width, height):
    array = np.full((height, width, 3), 252, np.uint8)
    array[:, :3] = (225, 225, 230)
    selected = int(rng.integers(1, height // 9 - 1))
    for row in range(height // 9):
        if row == selected:
            array[row * 9 + 1:row * 9 + 9, 4:width - 2] = (180, 210, 250)
        color = (20, 20, 20) if row % 5 else (30, 60, 160)
        glyphs.text(array, 5, row * 9 + 2, int(rng.integers(4, width // 6)), color, rng)
    return array


def ui_icon_grid(rng, width, height):
    array = np.full((height, width, 4), (245, 245, 248, 255), np.uint8)
    icons = [draw_icon(14, rng) for _ in range(4)]
    for y in range(0, height - 15, 16):
        for x in range(0, width - 15, 16):
            paste(array, icons[int(rng.integers(len(icons)))], x + 1, y + 1)
    array[..., 3] = 255
    array[:, :, 3][height - 4:, :] = 160
    return array


def ui_toolbar(rng, glyphs, width, height):
    array = gradient(width, height, (250, 250, 250), (215, 218, 225))
    button = draw_icon(12, rng)
    other = draw_icon(12, rng)
    for i, x in enumerate(range(3, width - 14, 15)):
        array[3:height - 3, x:x + 13] = (232, 234, 238)
        array[3, x:x + 13] = array[height - 4, x:x + 13] = (170, 170, 180)
        paste(array, button if i % 3 else other, x, 4)
    array[height - 1, :] = (150, 150, 160)
    return array


def ui_header(rng, glyphs, width, height):
    array = np.full((height, width, 3), 255, np.uint8)
    array[:12] = gradient(width, 12, (255, 120, 40), (220, 60, 90))
    glyphs.text(array, 4, 3, 6, (255, 255, 255), rng)
    array[14:height - 2, 2:width // 2 - 1] = (240, 244, 250)
    array[14:height - 2, width // 2 + 1:width - 2] = (250, 244, 236)
    glyphs.text(array, 4, 17, 4, (50, 50, 50), rng)
    glyphs.text(array, width // 2 + 3, 17, 4, (50, 50, 50), rng)
    return array


def ui_list(rng, glyphs, width, height):
    array = np.full((height, width, 3), 255, np.uint8)
    icon = draw_icon(8, rng)
    for row in range(height // 10):
        y = row * 10
        if row % 2:
            array[y:y + 10, :width - 4] = (244, 246, 250)
        array[y + 9, 2:width - 6] = (220, 220, 226)
        paste(array, icon, 2, y + 1)
        glyphs.text(array, 12, y + 1, int(rng.integers(2, 5)), (40, 40, 40), rng)
    array[:, width - 4:] = (230, 230, 232)
    array[4:20, width - 3:width - 1] = (160, 160, 168)
    return array


def ui_chart(rng, glyphs, width, height):
    array = np.full((height, width, 3), 250, np.uint8)
    array[height - 6, 4:] = array[:height - 5, 4] = (60, 60, 60)
    for i, x in enumerate(range(8, width - 4, 7)):
        bar = int(rng.integers(4, height - 10))
        array[height - 6 - bar:height - 6, x:x + 4] = ((60, 120, 200), (230, 140, 40))[i % 2]
    image = Image.fromarray(array)
    draw = ImageDraw.Draw(image)
    points = [(4 + 6 * i, int(height - 12 - 8 * np.sin(i * 0.8))) for i in range(width // 6)]
    draw.line(points, fill=(200, 40, 60), width=1)
    return np.asarray(image).copy()


def ui_gallery(rng, glyphs, width, height):
    array = np.full((height, width, 3), 40, np.uint8)
    array[:8] = gradient(width, 8, (70, 70, 78), (52, 52, 60))
    glyphs.text(array, 2, 1, 4, (230, 230, 230), rng)
    for row in range(2):
        for column in range(2):
            coarse = rng.normal(0, 1, (4, 5, 3)) * 50 + rng.integers(60, 200, 3)
            thumb = np.asarray(Image.fromarray(np.clip(coarse, 0, 255).astype(np.uint8))
                               .resize((20, 12), Image.BICUBIC)).astype(np.float32)
            thumb = np.clip(thumb + rng.normal(0, 4, thumb.shape), 0, 255).astype(np.uint8)
            x, y = 3 + column * 23, 10 + row * 15
            array[y:y + 12, x:x + 20] = thumb
    return array


# =============================================================================
# Workload and photographic content
# =============================================================================

def workload_cases():
    rng = np.random.default_rng(2024)
    glyphs = Glyphs(rng)
    images = (
        ("wl_window_128x80", "application window, title bar, text rows, buttons",
         ui_window(rng, glyphs, 128, 80)),
        ("wl_dialog_64x48", "dialog over a desktop gradient", ui_window(rng, glyphs, 64, 48)),
        ("wl_text_64x48", "text page with a selected line", ui_text_page(rng, glyphs, 64, 48)),
        ("wl_icons_48x48", "grid of smoothed icons, translucent strip",
         ui_icon_grid(rng, 48, 48)),
        ("wl_toolbar_64x24", "toolbar of repeated buttons", ui_toolbar(rng, glyphs, 64, 24)),
        ("wl_header_64x32", "gradient header and flat panels", ui_header(rng, glyphs, 64, 32)),
        ("wl_list_48x64", "list view with striped rows and scroll bar",
         ui_list(rng, glyphs, 48, 64)),
        ("wl_chart_64x40", "bar and line chart", ui_chart(rng, glyphs, 64, 40)),
        ("wl_gallery_48x40", "photo gallery with four thumbnails",
         ui_gallery(rng, glyphs, 48, 40)),
    )
    for name, purpose, array in images:
        add(name, "workload", purpose, reference.pillow_encode(array), runs=True)

    # The reference encoder gives frequent hits short codes, so this image is
    # written directly, with most of its hits on green codes of 9 to 15 bits.
    rng = np.random.default_rng(2031)
    add("wl_swatches_64x64", "workload",
        "dithered swatches in four code groups, hits on green codes of 9 to 15 bits",
        swatch_file(rng, 64, 64, 4, lambda x, y: x % 2 + 2 * (y % 2), (12, 13, 14, 15), 24, 7),
        runs=True)


def photo_cases():
    rng = np.random.default_rng(77)

    # smooth noise
    coarse = rng.normal(0, 1, (8, 10, 3))
    smooth = np.asarray(Image.fromarray(np.clip(coarse * 45 + 128, 0, 255).astype(np.uint8))
                        .resize((64, 48), Image.BICUBIC)).astype(np.float32)
    array = np.clip(smooth + rng.normal(0, 5, smooth.shape), 0, 255).astype(np.uint8)
    add("ph_noise_64x48", "photo", "smooth noise with grain", reference.pillow_encode(array))

    # wood-like texture
    y, x = np.mgrid[0:48, 0:64].astype(np.float32)
    rings = np.sin(0.35 * np.hypot(x - 20, (y - 60) * 0.4) + 2 * np.sin(x * 0.1))
    base = np.stack([150 + 50 * rings, 100 + 35 * rings, 60 + 20 * rings], axis=2)
    array = np.clip(base + rng.normal(0, 6, base.shape), 0, 255).astype(np.uint8)
    add("ph_texture_64x48", "photo", "ring texture with noise", reference.pillow_encode(array))

    # translucent gradient
    y, x = np.mgrid[0:40, 0:48].astype(np.float32)
    rgba = np.stack([x * 5, y * 6, 255 - x * 3, 255 - y * 4], axis=2)
    array = np.clip(rgba + rng.normal(0, 4, rgba.shape), 0, 255).astype(np.uint8)
    add("ph_alpha_48x40", "photo", "noisy colour and alpha gradients",
        reference.pillow_encode(array))


def encoder_cases():
    rng = np.random.default_rng(5)
    glyphs = Glyphs(rng)
    array = ui_window(rng, glyphs, 40, 28)
    array[14:, :16] = np.clip(array[14:, :16] + rng.normal(0, 12, (14, 16, 3)), 0, 255)
    settings = (
        ("enc_method0", "method 0 (subtract green, predictor)", dict(method=0)),
        ("enc_method6", "method 6 quality 100", dict(method=6, quality=100)),
        ("enc_quality0", "method 1 quality 0", dict(method=1, quality=0)),
        ("enc_exact_alpha", "alpha kept under transparent pixels", dict(exact=True)),
    )
    for name, purpose, options in settings:
        source = array
        if name == "enc_exact_alpha":
            source = np.dstack([array, np.where(np.arange(40) % 3 == 0, 0, 255)[None, :]
                                .repeat(28, 0).astype(np.uint8)])
        add(name, "directed", "reference encoder, " + purpose,
            reference.pillow_encode(source, **options))


# =============================================================================
# Transforms
# =============================================================================

def transform_cases():
    rng = np.random.default_rng(11)
    width, height = 24, 18
    array = ui_window(rng, Glyphs(rng), width, height).astype(np.int32)
    array = np.clip(array + rng.integers(-6, 7, array.shape), 0, 255)
    pixels = to_argb(array)
    pixels = [value & (0x7FFFFFFF if i % 7 == 0 else 0xFFFFFFFF) for i, value in enumerate(pixels)]

    def predictor(bits=2, mode=None):
        return Transform(PREDICTOR, bits=bits,
                         block=(lambda x, y: mode) if mode is not None else
                         (lambda x, y: (3 * x + 5 * y) % 16))

    def cross_color(bits=2):
        return Transform(CROSS_COLOR, bits=bits,
                         block=lambda x, y: ((37 * x + 200) & 255, (91 * y + 130) & 255,
                                             (13 * x * y + 128) & 255))

    # each transform alone
    add("xf_none", "directed", "no transform, literals and copies",
        encode(pixels, width, height))
    add("xf_subtract_green", "directed", "subtract green alone",
        encode(pixels, width, height, [Transform(SUBTRACT_GREEN)]))
    add("xf_predictor", "directed", "predictor alone, 4x4 blocks, modes 0 to 15",
        encode(pixels, width, height, [predictor()]))
    add("xf_predictor_bits9", "directed", "predictor with one 512x512 block, mode 11",
        encode(pixels, width, height, [predictor(9, 11)]))
    add("xf_cross_color", "directed", "cross-color alone, negative multipliers",
        encode(pixels, width, height, [cross_color()]))

    # every predictor mode, with the right edge
    for mode in range(16):
        small = random_pixels(rng, 64, colors=12)
        add("xf_predictor_mode%d" % mode, "directed",
            "predictor mode %d on 8x8, top-right at the row end" % mode,
            encode(small, 8, 8, [predictor(2, mode)]))
    column = random_pixels(rng, 12)
    add("xf_predictor_width1", "directed", "predictor on a one-pixel column",
        encode(column, 1, 12, [predictor(2, 13)]))
    add("xf_predictor_height1", "directed", "predictor on a one-pixel row",
        encode(column, 12, 1, [predictor(2, 13)]))

    # transform orders
    orders = (
        ("xf_order_sg_p_cc", "subtract green, predictor, cross-color (reference encoder)",
         [Transform(SUBTRACT_GREEN), predictor(3), cross_color(3)]),
        ("xf_order_sg_p", "subtract green, predictor (reference encoder)",
         [Transform(SUBTRACT_GREEN), predictor(3)]),
        ("xf_order_p_cc", "predictor, cross-color (reference encoder)",
         [predictor(2), cross_color(4)]),
        ("xf_order_cc_p_sg", "cross-color, predictor, subtract green",
         [cross_color(2), predictor(3), Transform(SUBTRACT_GREEN)]),
        ("xf_order_p_sg", "predictor, subtract green", [predictor(2), Transform(SUBTRACT_GREEN)]),
        ("xf_order_cc_sg_p", "cross-color, subtract green, predictor",
         [cross_color(3), Transform(SUBTRACT_GREEN), predictor(2)]),
    )
    for name, purpose, transforms in orders:
        add(name, "directed", purpose, encode(pixels, width, height, transforms))

    # palette then spatial
    indexed = random_pixels(rng, width * height, colors=11)
    add("xf_order_ci_p", "directed", "color indexing, predictor on packed pixels",
        encode(indexed, width, height, [Transform(COLOR_INDEXING), predictor(2)]))
    add("xf_order_ci_sg", "directed", "color indexing, subtract green on packed pixels",
        encode(indexed, width, height, [Transform(COLOR_INDEXING), Transform(SUBTRACT_GREEN)]))
    small = random_pixels(rng, 120)
    add("xf_order_all_four", "directed", "subtract green, predictor, cross-color, color indexing",
        encode(small, 12, 10, [Transform(SUBTRACT_GREEN), predictor(2), cross_color(2),
                               Transform(COLOR_INDEXING)]))
    add("xf_order_p_ci", "directed", "predictor, then color indexing of the residuals",
        encode(small, 12, 10, [predictor(2, 1), Transform(COLOR_INDEXING)]))

    # palettes and bundling
    for colors in (1, 2, 3, 4, 5, 16, 17, 256):
        width, height = (19, 13) if colors < 256 else (32, 24)
        palette = list(dict.fromkeys(random_pixels(rng, 2 * colors)))[:colors]
        indices = [i % colors for i in range(colors)]
        indices += [int(i) for i in rng.integers(0, colors, width * height - colors)]
        pixels = [palette[i] for i in indices]
        add("xf_palette_%d" % colors, "directed",
            "%d-colour palette, %d-bit indices" % (colors, 8 >> writer.bundle_bits(colors)),
            encode(pixels, width, height, [Transform(COLOR_INDEXING, palette=palette)]))
    palette = random_pixels(rng, 3)
    indices = [int(i) for i in rng.integers(0, 4, 15 * 6)]
    add("xf_palette_past_end", "directed", "3-colour palette with index 3, read as 0x00000000",
        encode(None, 15, 6, [Transform(COLOR_INDEXING, palette=palette, raw_indices=indices)]))
    indices = [int(i) for i in rng.integers(0, 256, 16 * 8)]
    add("xf_palette_short_unbundled", "directed", "20-colour palette with indices up to 255",
        encode(None, 16, 8, [Transform(COLOR_INDEXING, palette=random_pixels(rng, 20),
                                       raw_indices=indices)]))


# =============================================================================
# Color cache
# =============================================================================

def cache_cases():
    rng = np.random.default_rng(23)
    for bits in range(1, 12):
        pixels = random_pixels(rng, 256, colors=3 + bits)
        tokenizer = Tokenizer(lz77=bits % 3 == 0)
        add("cache_bits%d" % bits, "directed", "%d-bit colour cache, hits and literals" % bits,
            encode(pixels, 16, 16, [], ImageOptions(cache_bits=bits, tokenizer=tokenizer)))

    # hits on entries never written
    bits = 4
    first, second = 0xFF336699, 0x80102030
    used = {webp_model.cache_hash(first, bits), webp_model.cache_hash(second, bits)}
    empty = next(i for i in range(1, 16) if i not in used)
    tokens = [("cache", empty), ("literal", first), ("cache", 0), ("literal", second),
              ("cache", webp_model.cache_hash(second, bits)), ("copy", 3, 121),
              ("cache", webp_model.cache_hash(first, bits)), ("cache", empty)]
    tokens += [("literal", 0xFF000000 | (i * 0x010305)) if i % 2 else
               ("cache", webp_model.cache_hash(first, bits)) for i in range(6)]
    add("cache_unwritten", "directed",
        "hits on never-written entries (zero, then entry 0), hit right after a copy",
        encode(None, 8, 2, [], ImageOptions(cache_bits=bits, tokens=tokens)))

    # all pixels are hits on the empty entry 0
    add("cache_only_zero", "directed", "every pixel a hit on entry 0 with a one-symbol code",
        encode(None, 16, 4, [], ImageOptions(cache_bits=2, tokens=[("cache", 0)] * 64)))

    # one image writes an entry, and many later ones hit it without writing it
    bits = 4
    value = 0xFF5A3C1E
    index = webp_model.cache_hash(value, bits)
    other = next(0xFF000000 | (17 * i) for i in range(1, 64)
                 if webp_model.cache_hash(0xFF000000 | (17 * i), bits) not in (0, index))
    add("cache_tag_write", "directed", "writes cache entry %d, opens the tag wrap run" % index,
        encode(None, 2, 2, [], ImageOptions(cache_bits=bits, tokens=[("literal", value)] * 4)))
    add("cache_tag_read", "directed",
        "hit on entry %d, which only an earlier image wrote, then entry 0" % index,
        encode(None, 2, 2, [], ImageOptions(cache_bits=bits, tokens=[
            ("cache", index), ("cache", 0), ("literal", other), ("cache", 0)])))

    # cache inside a sub-image
    pixels = random_pixels(rng, 32 * 16, colors=6)
    sub = ImageOptions(cache_bits=3, tokenizer=Tokenizer(lz77=False))
    add("cache_subimage", "directed", "cache in the predictor sub-image and the main image",
        encode(pixels, 32, 16, [Transform(PREDICTOR, bits=2,
                                          block=lambda x, y: (x * y) % 4 + 11, options=sub)],
               ImageOptions(cache_bits=5)))

    # Tag wrap again, with images whose first pixel is a literal coded in green
    # and red only. Blue and alpha are the same in every pixel, so their codes
    # have one symbol and the first pixel takes two symbol reads.
    bits = 4
    value = 0xFF5A3C1E
    index = webp_model.cache_hash(value, bits)

    def same_blue_alpha(seed):
        for step in range(256):
            green = (seed * 91 + step * 53) & 0xFF
            red = (seed * 37 + step * 11) & 0xFF
            pixel = (value & 0xFF0000FF) | (red << 16) | (green << 8)
            if green != (value >> 8) & 0xFF and red != (value >> 16) & 0xFF and \
                    webp_model.cache_hash(pixel, bits) not in (0, index):
                return pixel
        raise ValueError("no pixel for seed %d" % seed)

    first, second, third = same_blue_alpha(1), same_blue_alpha(2), same_blue_alpha(3)
    add("cache_tag_literal_write", "directed",
        "writes cache entry %d, first pixel a literal coded in green and red" % index,
        encode(None, 2, 2, [], ImageOptions(cache_bits=bits, tokens=[
            ("literal", value), ("literal", first), ("literal", value), ("literal", first)])))
    add("cache_tag_literal_read", "directed",
        "literal coded in green and red, then a hit on entry %d written only earlier" % index,
        encode(None, 2, 2, [], ImageOptions(cache_bits=bits, tokens=[
            ("literal", second), ("cache", index), ("literal", third), ("cache", 0)])))


# =============================================================================
# Backward references
# =============================================================================

def fill_tokens(tokens, total, rng):
    position = sum(writer.token_length(token) for token in tokens)
    tokens += [("literal", int(value)) for value in
               rng.integers(0, 1 << 32, total - position, dtype=np.uint64)]
    return tokens


def copy_cases():
    rng = np.random.default_rng(31)

    # distances 1 to 64
    for plane in (True, False):
        width = 64
        tokens = [("literal", int(value)) for value in rng.integers(0, 1 << 32, 64,
                                                                     dtype=np.uint64)]
        for distance in range(1, 65):
            length = 1 + (distance * 37) % 97
            tokens.append(("copy", length, writer.distance_code_for(distance, width, plane)))
            tokens.append(("literal", int(rng.integers(0, 1 << 32, dtype=np.uint64))))
        total = sum(writer.token_length(token) for token in tokens)
        height = -(-total // width)
        tokens = fill_tokens(tokens, width * height, rng)
        name = "copy_distance_plane" if plane else "copy_distance_linear"
        codes = "plane codes where one fits" if plane else "codes above 120 only"
        add(name, "directed", "copies at distances 1 to 64, lengths 1 to 97, " + codes,
            encode(None, width, height, [], ImageOptions(tokens=tokens)), runs=True)

    # every distance code of the map
    for width in (16, 3):
        tokens = [("literal", int(value)) for value in rng.integers(0, 1 << 32, 140,
                                                                     dtype=np.uint64)]
        for code in range(1, 121):
            tokens.append(("copy", 1 + code % 5, code))
        total = sum(writer.token_length(token) for token in tokens)
        height = -(-total // width)
        tokens = fill_tokens(tokens, width * height, rng)
        add("copy_map_width%d" % width, "directed",
            "all 120 distance map codes at width %d%s" % (width, ", clamped to 1" if width < 8
                                                           else ""),
            encode(None, width, height, [], ImageOptions(tokens=tokens)), runs=True)

    # lengths to 4096, distance 8192, window wrap
    width, height = 64, 160
    tokens = [("literal", int(value)) for value in rng.integers(0, 1 << 32, 64, dtype=np.uint64)]
    tokens.append(("copy", 4096, 1))
    lengths = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193, 257, 385, 513, 769,
               1025, 1537]
    for i, length in enumerate(lengths):
        tokens.append(("copy", length, writer.distance_code_for(1 + (i * 29) % 64, width)))
        tokens.append(("literal", int(rng.integers(0, 1 << 32, dtype=np.uint64))))
    tokens = fill_tokens(tokens, 9400, rng)
    tokens.append(("copy", width * height - 9400, 8192 + 120))
    add("copy_long", "directed",
        "copy lengths of every prefix up to 4096, distance 8192, window wraps",
        encode(None, width, height, [], ImageOptions(tokens=tokens)), runs=True)

    # distance 8193
    width, height = 64, 129
    tokens = [("literal", int(value)) for value in rng.integers(0, 1 << 32, 64, dtype=np.uint64)]
    tokens += [("copy", 4096, 1), ("copy", 4040, 121)]
    tokens = fill_tokens(tokens, 8200, rng)
    tokens.append(("copy", width * height - 8200, 8193 + 120))
    add("copy_distance_8193", "directed", "copy at distance 8193, beyond the window",
        encode(None, width, height, [], ImageOptions(tokens=tokens)))

    # copies that start right behind a long copy, near the pixels still being written
    rng = np.random.default_rng(37)
    width = 64
    tokens = [("literal", int(value)) for value in rng.integers(0, 1 << 32, 128,
                                                                 dtype=np.uint64)]
    position = 128
    for lane in range(4):
        for near in range(12, 17):
            for far in range(40, 47):
                tokens += [("literal", int(value)) for value in
                           rng.integers(0, 1 << 32, 2, dtype=np.uint64)]
                position += 2
                length = 8 + (lane - (position + 7)) % 4
                tokens.append(("copy", length, far + 120))
                tokens.append(("copy", 4, near + 120))
                position += length + 4
    height = -(-position // width)
    tokens = fill_tokens(tokens, width * height, rng)
    add("copy_window_meet", "directed",
        "copy at distance 12 to 16 right behind one at 40 to 46, every end lane",
        encode(None, width, height, [], ImageOptions(tokens=tokens)), runs=True)

    # Four one-pixel copies of one source pixel, queued behind a long copy,
    # read the same window macro in four cycles running. At distances near 40
    # that is the macro of the word waiting in the write combiner. The last
    # copy reads every pixel again, so a word that was never written shows.
    rng = np.random.default_rng(43)
    width = 32
    tokens = [("literal", int(value)) for value in rng.integers(0, 1 << 32, 48,
                                                                 dtype=np.uint64)]
    position = 48
    for distance in range(37, 45):
        tokens += [("literal", int(value)) for value in
                   rng.integers(0, 1 << 32, 8, dtype=np.uint64)]
        tokens.append(("copy", 22, 40 + 120))
        tokens += [("copy", 1, distance + k + 120) for k in range(4)]
        tokens += [("literal", int(value)) for value in
                   rng.integers(0, 1 << 32, 2, dtype=np.uint64)]
        position += 36
    tokens.append(("copy", position, position + 120))
    height = -(-2 * position // width)
    tokens = fill_tokens(tokens, width * height, rng)
    add("copy_write_wait", "directed",
        "four one-pixel copies behind a long one hold a window write for four cycles",
        encode(None, width, height, [], ImageOptions(tokens=tokens)))

    # Long totals. The length symbols of prefixes 22 and 23 have 15-bit codes and 10 extra
    # bits (25 bits a symbol), and distance prefix 26 has a 15-bit code and 12 extra bits
    # (27), more than a table entry carries, so each takes its extra-bit step. The copies
    # follow each other from the first, and the front end reads them at the full input rate
    # until the token queue fills.
    rng = np.random.default_rng(61)
    width = 64
    greens = [int(value) for value in rng.permutation(256)[:14]]
    tokens = [("literal", int(value) & 0xFFFF00FF | greens[i % 14] << 8) for i, value in
              enumerate(rng.integers(0, 1 << 32, 64, dtype=np.uint64))]
    tokens += [("copy", 4096, writer.distance_code_for(width, width))] * 2
    position = 64 + 2 * 4096
    for _ in range(10):
        length = int(rng.integers(2049, 3073))
        tokens.append(("copy", length, int(rng.integers(8073, 8193)) + 120))
        position += length
    height = -(-position // width)
    tokens += [("literal", int(value) & 0xFFFF00FF | greens[i % 14] << 8) for i, value in
               enumerate(rng.integers(0, 1 << 32, width * height - position, dtype=np.uint64))]
    fill_prefix = writer.prefix_encode(writer.distance_code_for(width, width))[0]

    def chain(symbols, alphabet):
        lengths = [0] * alphabet
        for depth, symbol in enumerate(symbols[:-1]):
            lengths[symbol] = depth + 1
        lengths[symbols[-1]] = len(symbols) - 1
        return lengths

    def total_lengths(group, index):
        if index == 0:
            return chain(greens + [256 + 22, 256 + 23], ALPHABET_GREEN)
        if index == 4:
            others = [symbol for symbol in range(26) if symbol != fill_prefix][:13]
            return chain([fill_prefix] + others + [26, 27], 40)
        return None

    add("copy_total25", "directed",
        "copies back to back with 25-bit length symbols and 27-bit distance symbols",
        encode(None, width, height, [], ImageOptions(tokens=tokens, lengths=total_lengths)),
        runs=True)


# Back-to-back copies of one and two pixels, in stretches whose output pixels fill whole
# beats. Each stretch is listed with its copy count, and the bench holds it to two cycles a
# copy and one more for every pixel after the first.
def short_copy_file(rng, distances, width=64):
    farthest = max(distances)
    cache_bits = 8
    palette = []
    taken = set()
    while len(palette) < 64:
        argb = int(rng.integers(0, 1 << 32, dtype=np.uint64))
        if webp_model.cache_hash(argb, cache_bits) not in taken:
            taken.add(webp_model.cache_hash(argb, cache_bits))
            palette.append(argb)
    tokens = [("literal", argb) for argb in palette]
    position = len(palette)
    while position < farthest:
        argb = palette[int(rng.integers(len(palette)))]
        tokens.append(("cache", webp_model.cache_hash(argb, cache_bits)))
        position += 1

    costs = []
    count = 0
    for lengths in ([1] * 64, [2] * 48, [1, 2] * 32):
        tokens.append(("literal", int(rng.integers(0, 1 << 32, dtype=np.uint64))))
        position += 1
        if position % 2:
            tokens.append(("literal", int(rng.integers(0, 1 << 32, dtype=np.uint64))))
            position += 1
        first = position
        for length in lengths:
            distance = distances[count % len(distances)]
            tokens.append(("copy", length, writer.distance_code_for(distance, width)))
            position += length
            count += 1
        costs.append((first, position - 1, len(lengths)))
    height = -(-position // width)
    tokens = fill_tokens(tokens, width * height, rng)
    return encode(None, width, height, [], ImageOptions(cache_bits=cache_bits, tokens=tokens)), \
        costs


def short_copy_cases():
    rng = np.random.default_rng(47)
    for distance in (1, 11, 12, 8192):
        data, costs = short_copy_file(rng, [distance])
        add("copy_short_d%d" % distance, "directed",
            "one- and two-pixel copies back to back at distance %d, one-symbol distance code"
            % distance, data, costs=costs)
    data, costs = short_copy_file(rng, [1, 11, 12, 8192])
    add("copy_short_mixed", "directed",
        "one- and two-pixel copies back to back at distances 1, 11, 12 and 8192 in turn",
        data, costs=costs)


# An image of just over 2^20 pixels. Every row opens on a literal and copies the rest from
# one and two rows up, so the last row's copies start at pixels 2^20 + 1 and 2^20 + 512,
# where the distance is larger than the position less 2^20.
def large_image_cases():
    rng = np.random.default_rng(53)
    width, height = 1024, 1025
    one_row = writer.distance_code_for(width, width)
    two_rows = writer.distance_code_for(2 * width, width)

    tokens = [("literal", int(value)) for value in
              rng.integers(0, 1 << 32, width, dtype=np.uint64)]
    tokens += [("literal", int(rng.integers(0, 1 << 32, dtype=np.uint64))),
               ("copy", width - 1, one_row)]
    for _ in range(2, height):
        tokens += [("literal", int(rng.integers(0, 1 << 32, dtype=np.uint64))),
                   ("copy", width // 2 - 1, one_row), ("copy", width // 2, two_rows)]
    add("copy_large_1024x1025", "directed",
        "1024x1025, copies from one and two rows up start past pixel 2^20",
        encode(None, width, height, [], ImageOptions(tokens=tokens)))


# =============================================================================
# Code groups
# =============================================================================

def group_cases():
    rng = np.random.default_rng(41)
    pixels = random_pixels(rng, 32 * 16, colors=40)

    def grouped(count, bits=2, cache_bits=0, width=32, height=16, transforms=(), source=None):
        return encode(source or pixels, width, height, list(transforms),
                      ImageOptions(entropy_bits=bits, cache_bits=cache_bits,
                                   groups=lambda x, y: (x + 3 * y) % count))

    add("groups_2", "directed", "two code groups, 8x8 blocks, cache",
        grouped(2, bits=3, cache_bits=6))
    add("groups_8", "directed", "eight code groups, the held maximum", grouped(8))
    add("groups_9", "directed", "nine code groups, one too many", grouped(9))
    add("groups_16", "directed", "sixteen code groups", grouped(16))
    add("groups_unused", "directed", "one 512x512 block using group 5, groups 0 to 4 unused",
        encode(pixels, 32, 16, [], ImageOptions(entropy_bits=9, groups=lambda x, y: 5)))
    add("groups_9_one_block", "directed", "one 512x512 block using group 8, one group too many",
        encode(pixels, 32, 16, [], ImageOptions(entropy_bits=9, groups=lambda x, y: 8)))
    add("groups_mixed_blocks", "directed",
        "entropy 4x4 blocks, predictor 8x8, cross-color 16x16",
        grouped(4, bits=2, transforms=[
            Transform(PREDICTOR, bits=3, block=lambda x, y: (x + y) % 14),
            Transform(CROSS_COLOR, bits=4, block=lambda x, y: (5, 250, 17))]))

    # 65 blocks a row. Each group draws on colours of its own, the last row of
    # every block row ends in literals, and the other rows copy the row above.
    rng = np.random.default_rng(73)
    width, height, bits, count = 260, 12, 2, 4

    def wide_group(x, y):
        return (x + 3 * y) % count

    colors = [[int(value) | 0xFF000000 for value in rng.integers(0, 1 << 32, 24, dtype=np.uint64)]
              for _ in range(count)]

    def color(x, y):
        return colors[wide_group(x >> bits, y >> bits)][int(rng.integers(0, 24))]

    wide = []
    for y in range(height):
        if y % 4 == 0:
            row = [color(x, y) for x in range(width)]
        else:
            row = list(wide[-width:])
            for x in rng.integers(0, width, 6):
                row[int(x)] = color(int(x), y)
            if y % 4 == 3:
                row[-16:] = [color(x, y) for x in range(width - 16, width)]
        wide += row
    add("groups_wide_rows", "directed",
        "65 entropy blocks a row, block rows entered on literals, copies in each",
        encode(wide, width, height, [], ImageOptions(entropy_bits=bits, groups=wide_group)))


# =============================================================================
# Copy and hit rate with an entropy image
# =============================================================================

# Rows of 33 blocks of 4 pixels, so every row crosses an entropy-image word of
# 32 blocks and the next row starts in another word. Hit runs of 100 to 300
# pixels alternate with stretches of 8 to 16 copies back to back, each stretch
# on whole beats. Copies are mostly 3 to 9 pixels long, a quarter 20 to 200,
# at distances of 1 to 11, one or two rows up give or take a pixel, or 12 to
# 8192. Every pixel is one of 24 colours with distinct cache indexes, so a hit
# always finds its colour. All codes are held to 8 bits, which keeps every
# read in the root table. The flat file codes the same tokens without an
# entropy image, for comparison.
RATE_WIDTH = 132
RATE_HEIGHT = 128
RATE_BITS = 2
RATE_CACHE_BITS = 6
RATE_COLORS = 24


def rate_tokens(rng):
    taken = set()
    palette = []
    while len(palette) < RATE_COLORS:
        argb = int(rng.integers(0, 1 << 32, dtype=np.uint64))
        index = webp_model.cache_hash(argb, RATE_CACHE_BITS)
        if index not in taken:
            taken.add(index)
            palette.append(argb)

    def color():
        return palette[int(rng.integers(RATE_COLORS))]

    def hit():
        return ("cache", webp_model.cache_hash(color(), RATE_CACHE_BITS))

    total = RATE_WIDTH * RATE_HEIGHT
    tokens = [("literal", argb) for argb in palette]
    position = len(tokens)
    costs = []
    while True:
        # hit run, then a literal to end it
        length = int(rng.integers(100, 301))
        if position + length + 1000 > total:
            break
        tokens += [hit() for _ in range(length)]
        tokens.append(("literal", color()))
        position += length + 1
        if position % 2:
            tokens.append(("literal", color()))
            position += 1

        # copies back to back, short and long, near and far
        first = position
        count = int(rng.integers(8, 17))
        for copy in range(count):
            length = int(rng.integers(3, 10))
            if rng.random() < 0.25 and position + 1000 < total:
                length = int(rng.integers(20, 201))
            if copy == count - 1 and (position + length - first) % 2:
                length += 1
            kind = int(rng.integers(3))
            if kind == 0:
                distance = (1, 2, 3, 4, 6, 8, 11)[int(rng.integers(7))]
            elif kind == 1:
                distance = RATE_WIDTH * int(rng.integers(1, 3)) + int(rng.integers(-1, 2))
            else:
                distance = int(rng.integers(12, min(position, 8192) + 1))
            distance = min(distance, position)
            tokens.append(("copy", length, writer.distance_code_for(distance, RATE_WIDTH)))
            position += length
        costs.append((first, position - 1, count))
        tokens.append(("literal", color()))
        position += 1

    tokens += [hit() for _ in range(total - position)]
    return tokens, costs


def rate_cases():
    tokens, costs = rate_tokens(np.random.default_rng(97))
    assert len(costs) <= 32
    code = CodeOptions(limit=8)
    add("groups_copy_rate", "directed",
        "four code groups in 4x4 blocks, hit runs across entropy-image words, copies back "
        "to back", encode(None, RATE_WIDTH, RATE_HEIGHT, [], ImageOptions(
            cache_bits=RATE_CACHE_BITS, tokens=tokens, entropy_bits=RATE_BITS,
            groups=lambda x, y: (x + 2 * y) % 4, code=code)),
        runs=True, costs=costs)
    add("groups_copy_rate_flat", "directed",
        "the tokens of groups_copy_rate in one code group, without an entropy image",
        encode(None, RATE_WIDTH, RATE_HEIGHT, [], ImageOptions(
            cache_bits=RATE_CACHE_BITS, tokens=tokens, code=code)),
        runs=True, costs=costs)


# The stretches of copy_short_d1 to copy_short_mixed, in the geometry and codes of
# groups_copy_rate. Hits on the palette fill the first 8192 pixels, so every
# distance reaches decoded pixels. Each distance, then all four in turn, gets a
# stretch of 64 one-pixel copies, 48 two-pixel copies and 32 pairs of one and two.
def rate_short_copy_tokens(rng):
    taken = set()
    palette = []
    while len(palette) < RATE_COLORS:
        argb = int(rng.integers(0, 1 << 32, dtype=np.uint64))
        index = webp_model.cache_hash(argb, RATE_CACHE_BITS)
        if index not in taken:
            taken.add(index)
            palette.append(argb)

    def color():
        return palette[int(rng.integers(RATE_COLORS))]

    tokens = [("literal", argb) for argb in palette]
    position = len(tokens)
    while position < 8192:
        tokens.append(("cache", webp_model.cache_hash(color(), RATE_CACHE_BITS)))
        position += 1

    costs = []
    for distances in ([1], [11], [12], [8192], [1, 11, 12, 8192]):
        for lengths in ([1] * 64, [2] * 48, [1, 2] * 32):
            tokens.append(("literal", color()))
            position += 1
            if position % 2:
                tokens.append(("literal", color()))
                position += 1

            first = position
            for count, length in enumerate(lengths):
                distance = distances[count % len(distances)]
                tokens.append(("copy", length, writer.distance_code_for(distance, RATE_WIDTH)))
                position += length
            costs.append((first, position - 1, len(lengths)))

    height = -(-position // RATE_WIDTH)
    tokens += [("cache", webp_model.cache_hash(color(), RATE_CACHE_BITS))
               for _ in range(RATE_WIDTH * height - position)]
    return tokens, height, costs


def rate_short_copy_cases():
    tokens, height, costs = rate_short_copy_tokens(np.random.default_rng(101))
    add("groups_short_copies", "directed",
        "four code groups in 4x4 blocks, one- and two-pixel copies back to back at "
        "distances 1, 11, 12 and 8192", encode(None, RATE_WIDTH, height, [], ImageOptions(
            cache_bits=RATE_CACHE_BITS, tokens=tokens, entropy_bits=RATE_BITS,
            groups=lambda x, y: (x + 2 * y) % 4, code=CodeOptions(limit=8))),
        costs=costs)


# Short copies in narrow images and on long codes, with an entropy image of four
# groups in 4x4 blocks. Copies of one and two pixels at distances of one or two
# pixels or a row make up most tokens. In the long-code file the even groups
# weight 37 green literals and 32 distance symbols by Fibonacci numbers, so
# their length and near-distance symbols get codes of 9 to 15 bits, which are
# read from second-level tables, and totals over 15.
def short_fit_file(rng, width, height, long_codes=False):
    colors = random_pixels(rng, 24, opaque=True)
    total = width * height
    tokens = [("literal", argb) for argb in colors[:4]]
    position = len(tokens)
    while position < total:
        draw = rng.random()
        if draw < 0.3:
            tokens.append(("literal", colors[int(rng.integers(24))]))
            position += 1
            continue
        length = 1 if draw < 0.7 else 2 if draw < 0.95 else int(rng.integers(3, 7))
        length = min(length, total - position)
        distance = min(position, (1, 2, 3, width + 1)[int(rng.integers(4))])
        tokens.append(("copy", length, writer.distance_code_for(distance, width)))
        position += length

    weights = None
    if long_codes:
        green = dict(zip(range(0, 256, 7), fibonacci_weights(37, 4)))
        far = dict(zip(range(8, 40), fibonacci_weights(32, 4)))

        def weights(group, index):
            if group % 2:
                return {}
            return green if index == 0 else far if index == 4 else {}

    return encode(None, width, height, [], ImageOptions(
        tokens=tokens, entropy_bits=2, groups=lambda x, y: (x + y) % 4,
        code=CodeOptions(limit=15 if long_codes else 8), extra_weights=weights))


# Rows of 33 blocks of 4 pixels cross an entropy-image word of 32 blocks, in
# block row r before block 32 - r. Each row ends a twelve-pixel copy four pixels
# before that block, so the queue refills with the three groups left in the
# word, the distance step pops one while the next word is read, and a one-pixel
# copy finds exactly two groups queued.
def two_queued_file(rng, width=132, height=16):
    colors = random_pixels(rng, 24, opaque=True)
    tokens = []
    for y in range(height):
        after = 4 * (32 - (y >> 2)) - 3
        tokens += [("literal", colors[int(rng.integers(24))]) for _ in range(after - 12)]
        tokens.append(("copy", 12, writer.distance_code_for(1 + (y & 1), width)))
        tokens.append(("copy", 1, writer.distance_code_for(2 - (y & 1), width)))
        tokens += [("literal", colors[int(rng.integers(24))]) for _ in range(width - after - 1)]
    return encode(None, width, height, [], ImageOptions(
        tokens=tokens, entropy_bits=2, groups=lambda x, y: (x + y) % 4,
        code=CodeOptions(limit=8)))


def short_fit_cases():
    rng = np.random.default_rng(107)
    add("groups_fit_width1", "directed",
        "1x600, four code groups in 1x4 blocks, one- and two-pixel copies",
        short_fit_file(rng, 1, 600))
    add("groups_fit_width2", "directed",
        "2x300, four code groups in 2x4 blocks, one- and two-pixel copies across row ends",
        short_fit_file(rng, 2, 300))
    add("groups_fit_long_codes", "directed",
        "16x60, four code groups, short copies on second-level length and distance entries",
        short_fit_file(rng, 16, 60, long_codes=True))
    add("groups_fit_two_queued", "directed",
        "132x16, four code groups, a one-pixel copy with two groups queued in every row",
        two_queued_file(rng))


# =============================================================================
# Cache hits on long codes
# =============================================================================

def swatch_file(rng, width, height, entropy_bits, group_of_block, limits, colors, cache_bits):
    """Every code group dithers colours of its own, whose cache indexes are all distinct, so
    each pixel after a colour's first is a hit. Fibonacci weights on the hit symbols stretch
    the green code of group g to limits[g] bits."""
    block_width = -(-width >> entropy_bits)
    block_height = -(-height >> entropy_bits)
    group_count = max(group_of_block(bx, by) for by in range(block_height)
                      for bx in range(block_width)) + 1

    taken = set()
    palettes = []
    for _ in range(group_count):
        palette = []
        while len(palette) < colors:
            argb = 0xFF000000 | int(rng.integers(0, 1 << 24))
            index = webp_model.cache_hash(argb, cache_bits)
            if index not in taken:
                taken.add(index)
                palette.append(argb)
        palettes.append(palette)

    # tokens and green histograms
    green_alphabet = ALPHABET_GREEN + (1 << cache_bits)
    histograms = [[0] * green_alphabet for _ in range(group_count)]
    tokens = []
    seen = set()
    for y in range(height):
        for x in range(width):
            group = group_of_block(x >> entropy_bits, y >> entropy_bits)
            argb = palettes[group][int(rng.integers(colors))]
            if argb in seen:
                index = webp_model.cache_hash(argb, cache_bits)
                tokens.append(("cache", index))
                histograms[group][ALPHABET_GREEN + index] += 1
            else:
                seen.add(argb)
                tokens.append(("literal", argb))
                histograms[group][(argb >> 8) & 0xFF] += 1

    weights = fibonacci_weights(colors, 1000)
    green_lengths = []
    for group, palette in enumerate(palettes):
        histogram = list(histograms[group])
        order = [int(i) for i in rng.permutation(colors)]
        for rank, color in enumerate(order):
            histogram[ALPHABET_GREEN + webp_model.cache_hash(palette[color], cache_bits)] += \
                weights[rank]
        green_lengths.append(writer.huffman_lengths(histogram, limits[group]))
        assert max(green_lengths[-1]) == limits[group]

    return encode(None, width, height, [], ImageOptions(
        cache_bits=cache_bits, tokens=tokens, entropy_bits=entropy_bits, groups=group_of_block,
        lengths=lambda group, index: green_lengths[group] if index == 0 else None))


# =============================================================================
# Prefix codes and table pool
# =============================================================================

def fibonacci_weights(count, scale=1):
    weights = [1, 1]
    while len(weights) < count:
        weights.append(weights[-1] + weights[-2])
    return [weight * scale for weight in reversed(weights[:count])]


def code_cases():
    rng = np.random.default_rng(53)

    # simple codes
    pixels = [0xFF000107 | (0xC8 << 16 if i % 3 else 0) for i in range(64)]
    plain = Tokenizer(lz77=False)
    add("code_simple_narrow", "directed", "simple codes, 1-bit and 8-bit first symbols",
        encode(pixels, 8, 8, [], ImageOptions(tokenizer=plain)))
    add("code_simple_wide", "directed", "simple codes, symbol 1 written in 8 bits",
        encode(pixels, 8, 8, [], ImageOptions(tokenizer=plain,
                                              code=CodeOptions(first_bit_wide=True))))
    add("code_all_single", "directed", "all five codes of one symbol, zero bits a pixel",
        encode([0xFF204060] * 128, 16, 8, [], ImageOptions(tokenizer=plain)))

    # normal codes
    pixels = random_pixels(rng, 24 * 16, colors=30)
    add("code_normal_plain", "directed",
        "normal codes only, no run-length codes, no symbol count",
        encode(pixels, 24, 16, [], ImageOptions(code=CodeOptions(
            simple=False, run_length=False, max_symbol=False))))
    add("code_normal_runs", "directed", "normal codes with run-length codes and symbol count",
        encode(pixels, 24, 16, [], ImageOptions(code=CodeOptions(simple=False))))

    # long codes
    weights = fibonacci_weights(40)

    def long_weights(group, index):
        if index in (0, 1):
            return {symbol * 5 + 1: weight for symbol, weight in enumerate(weights)}
        return {}

    pixels = random_pixels(rng, 16 * 16, colors=20)
    add("code_15bit", "directed", "green and red codes 15 bits long, 8-bit root",
        encode(pixels, 16, 16, [], ImageOptions(extra_weights=long_weights)))
    add("code_12bit", "directed", "12-bit codes, root as wide as the code",
        encode(pixels, 16, 16, [], ImageOptions(extra_weights=long_weights,
                                                code=CodeOptions(limit=12))))
    add("code_sparse_lengths", "directed",
        "eight groups of codes with 16 symbols of 4 bits, decode within a cycle budget",
        sparse_length_file())
    add("code_15bit_groups8", "directed", "eight groups, each with hit runs on 15-bit green codes",
        swatch_file(np.random.default_rng(59), 32, 32, 3, lambda x, y: (x + 4 * y) % 8,
                    (15,) * 8, 24, 10))

    # one group with an 11-bit cache using most cache symbols
    def cache_weights(group, index):
        if index == 0:
            return {symbol: 1 + (symbol * 7) % 13 for symbol in range(ALPHABET_GREEN + 2048)}
        if index in (1, 2, 3):
            return {symbol: 1 + (symbol * 5) % 11 for symbol in range(256)}
        return {}

    pixels = random_pixels(rng, 16 * 16, colors=60)
    add("pool_cache11", "directed", "one group, 11-bit cache, every green symbol coded",
        encode(pixels, 16, 16, [], ImageOptions(cache_bits=11, extra_weights=cache_weights)))

    # pool overflow
    def overflow_weights(group, index):
        if index < 4:
            return {symbol: weight for symbol, weight in
                    zip(range(256), fibonacci_weights(20) + [1] * 236)}
        return {}

    pixels = random_pixels(rng, 32 * 16, colors=30)
    add("pool_overflow", "directed", "eight groups of long 256-symbol codes, pool overflow",
        encode(pixels, 32, 16, [], ImageOptions(entropy_bits=2, groups=lambda x, y: (x + y) % 8,
                                                extra_weights=overflow_weights)))

    add("code_simple_dropped", "directed",
        "simple distance code whose second symbol is past the alphabet and dropped",
        dropped_symbol_file())


# Pool boundary. Four groups whose green codes have an 8-bit root and second-level tables
# chosen so that the roots, growing upward, meet the second-level tables, growing downward,
# at exactly the end of the pool as the reference model packs it. The last roots are the
# 2- and 4-entry tables of red, blue and distance, so the meeting point is not a multiple of
# eight entries.
POOL_GROUPS = 4
POOL_CACHE_BITS = 11


def pool_green_lengths(group, tables):
    """Green lengths with an 8-bit root (tables holds 128 at least) and one second-level
    table of each listed size. A table of 2^k entries is a prefix filled with 2^k codes of
    8 + k bits, so the canonical order keeps every prefix to one length."""
    lengths = [0] * (ALPHABET_GREEN + (1 << POOL_CACHE_BITS))
    long_symbols = [ALPHABET_GREEN + i for i in range(1 << POOL_CACHE_BITS)] + \
        [symbol for symbol in range(256) if symbol // 16 != group]
    for size in sorted(tables):
        for _ in range(size):
            lengths[long_symbols.pop(0)] = 8 + size.bit_length() - 1

    # the rest of the code space, split until every pixel green has a code
    free = 256 - len(tables)
    short = sorted(8 - bit for bit in range(8) if free >> bit & 1)
    while len(short) < 4:
        shortest = short.pop(0)
        short = sorted(short + [shortest + 1, shortest + 1])
    spare = [256 + i for i in range(webp_model.NUM_LENGTH_CODES)]
    for position, length in enumerate(short):
        symbol = 16 * group + position if position < 4 else spare.pop(0)
        lengths[symbol] = length
    return lengths


def pool_file(second_levels):
    width, height, bits = 16, 16, 2

    def group_of_block(x, y):
        return (x + y) % POOL_GROUPS

    rng = np.random.default_rng(67)
    tokens = []
    for y in range(height):
        for x in range(width):
            group = group_of_block(x >> bits, y >> bits)
            green = 16 * group + int(rng.integers(4))
            red = 0x40 * int(rng.integers(2))
            blue = 0x20 * int(rng.integers(3))
            tokens.append(("literal", 0xFF000000 | (red << 16) | (green << 8) | blue))
    red_lengths = [1 if symbol in (0x00, 0x40) else 0 for symbol in range(256)]
    blue_lengths = [{0x00: 1, 0x20: 2, 0x40: 2}.get(symbol, 0) for symbol in range(256)]
    distance_lengths = [1, 1] + [0] * 38

    def lengths(group, index):
        if index == 0:
            return pool_green_lengths(group, second_levels[group])
        return (None, red_lengths, blue_lengths, None, distance_lengths)[index]

    return encode(None, width, height, [], ImageOptions(
        cache_bits=POOL_CACHE_BITS, tokens=tokens, entropy_bits=bits, groups=group_of_block,
        lengths=lengths))


def pool_fill(total):
    """Second-level tables of each group for total entries: whole 128-entry tables spread
    over the groups, the remainder as smaller tables in the last one."""
    whole = total // 128
    tables = [[128] * (whole // POOL_GROUPS) for _ in range(POOL_GROUPS)]
    tables[-1] += [128] * (whole % POOL_GROUPS)
    tables[-1] += [1 << bit for bit in range(6, 0, -1) if total >> bit & 1]
    return tables


def pool_use(data, groups):
    result = webp_model.decode(data, groups)
    return result.error, result.images[-1].pool_used


def pool_boundary(groups):
    """Files that fill the pool of GROUPS = groups exactly and overflow it by two entries.
    The second-level total is searched with the model, so a change of its packing moves the
    files with it."""
    entries = groups * webp_model.POOL_ENTRIES_PER_GROUP
    probe = pool_file(pool_fill(128 * POOL_GROUPS))
    layout = webp_model.decode(probe, groups).images[-1].table_layout
    roots = max(base + (1 << root_bits) for _, base, root_bits, _ in layout if base is not None)
    fits = None
    for step in range(128):
        for total in (entries - roots + 2 * step, entries - roots - 2 * step):
            data = pool_file(pool_fill(total))
            if pool_use(data, groups) == (0, entries):
                fits = total, data
                break
        if fits:
            break
    if fits is None:
        raise SystemExit("no file fills the pool of %d groups exactly" % groups)
    total, exact = fits
    over = pool_file(pool_fill(total + 2))
    if pool_use(over, groups)[0] != webp_model.ERR_POOL:
        raise SystemExit("two more entries do not overflow the pool of %d groups" % groups)
    return exact, over, roots


def pool_cases():
    exact, over, roots = pool_boundary(8)
    add("pool_exact_8", "directed",
        "four groups fill the pool of GROUPS = 8 exactly, roots end at entry %d" % roots, exact)
    add("pool_over_8", "directed", "the same with two entries more than the pool of GROUPS = 8",
        over)
    exact, over, roots = pool_boundary(4)
    add("pool_exact_4", "directed",
        "four groups fill the pool of GROUPS = 4 exactly, roots end at entry %d" % roots, exact)


# Every code of eight groups has 16 symbols of 4 bits, so each table build skips three
# empty lengths. The bench holds this decode to a cycle budget.
def sparse_length_file():
    rng = np.random.default_rng(101)
    alphabets = (ALPHABET_GREEN, 256, 256, 256, 40)
    chosen = [[int(v) for v in rng.permutation(min(alphabet, 256))[:16]] for alphabet in alphabets]
    lengths = [[4 if symbol in symbols else 0 for symbol in range(alphabet)]
               for symbols, alphabet in zip(chosen, alphabets)]

    def pick(index):
        return chosen[index][int(rng.integers(16))]

    tokens = [("literal", pick(3) << 24 | pick(1) << 16 | pick(0) << 8 | pick(2))
              for _ in range(16 * 8)]
    return encode(None, 16, 8, [], ImageOptions(
        tokens=tokens, entropy_bits=2, groups=lambda x, y: x + 4 * y,
        lengths=lambda group, index: lengths[index]))


def dropped_symbol_file():
    width, height = 8, 4
    bits = header(width, height)
    bits.write(0, 1)
    bits.write(0, 1)
    bits.write(0, 1)
    options = CodeOptions()
    green_lengths = [0] * ALPHABET_GREEN
    green_lengths[10] = 1
    green_lengths[256 + 3] = 1
    green = writer.write_code(bits, green_lengths, options)
    writer.write_code(bits, [1] + [0] * 255, options)
    writer.write_code(bits, [1] + [0] * 255, options)
    writer.write_code(bits, [0] * 255 + [1], options)
    for field, width_bits in ((1, 1), (1, 1), (1, 1), (1, 8), (200, 8)):
        bits.write(field, width_bits)
    green.write(bits, 10)
    position = 1
    while position < width * height:
        if width * height - position >= 4:
            green.write(bits, 256 + 3)
            position += 4
        else:
            green.write(bits, 10)
            position += 1
    return riff_container(bits.to_bytes())


# =============================================================================
# Limits, malformed, truncated and unsupported files
# =============================================================================

def header(width, height, alpha=True, version=0, signature=0x2F):
    bits = BitWriter()
    bits.write(signature, 8)
    bits.write(width - 1, 14)
    bits.write(height - 1, 14)
    bits.write(1 if alpha else 0, 1)
    bits.write(version, 3)
    return bits


def limit_cases():
    rng = np.random.default_rng(61)
    flat = Tokenizer(candidates=(1,))
    add("limit_width_2048", "directed", "width 2048, the widest row held",
        encode(random_pixels(rng, 2048 * 2, colors=4), 2048, 2, [],
               ImageOptions(tokenizer=Tokenizer(candidates=(1, 2048)))))
    add("limit_width_2049", "directed", "width 2049",
        encode([0xFF808080] * 2049, 2049, 1, [], ImageOptions(tokenizer=flat)))

    width, height = 257, 253
    pixels = [0xFF000000 | (x * 0x10101 & 0xFFFFFF) for _ in range(height) for x in range(width)]
    add("limit_predictor_blocks", "directed", "predictor image of 65x64 = 4160 blocks",
        encode(pixels, width, height, [Transform(PREDICTOR, bits=2, block=lambda x, y: 2)],
               ImageOptions(tokenizer=Tokenizer(candidates=(1,)))))
    add("limit_entropy_blocks", "directed", "entropy image of 65x64 = 4160 blocks",
        encode(pixels, width, height, [], ImageOptions(entropy_bits=2, groups=lambda x, y: 0,
                                                       tokenizer=Tokenizer(candidates=(width,)))))


def malformed_cases():
    rng = np.random.default_rng(71)
    pixels = random_pixels(rng, 64, colors=5)

    add("bad_transform_repeat", "directed", "subtract green read twice",
        encode(pixels, 8, 8, [Transform(SUBTRACT_GREEN), Transform(SUBTRACT_GREEN)]))
    add("bad_cache_bits12", "directed", "colour cache of 12 bits",
        encode(pixels, 8, 8, [], ImageOptions(cache_bits=12)))
    bits = header(8, 8)
    for field, width in ((0, 1), (1, 1), (0, 4), (0, 1), (1, 1), (0, 1), (0, 8)):
        bits.write(field, width)
    add("bad_cache_bits0", "directed", "colour cache present with 0 bits",
        riff_container(bits.to_bytes() + bytes(8)))

    def bad_lengths(lengths):
        return lambda group, index: lengths if index == 0 else None

    incomplete = [1, 2] + [0] * (ALPHABET_GREEN - 2)
    over = [1, 1, 1] + [0] * (ALPHABET_GREEN - 3)
    none = [0] * ALPHABET_GREEN
    for name, purpose, lengths in (("bad_code_incomplete", "green code not complete", incomplete),
                                   ("bad_code_oversubscribed", "green code oversubscribed", over),
                                   ("bad_code_empty", "green code without symbols", none)):
        tokens = [("literal", 0xFF000000 | ((i & 1) << 8)) for i in range(64)]
        add(name, "directed", purpose,
            encode(None, 8, 8, [], ImageOptions(tokens=tokens, lengths=bad_lengths(lengths),
                                                code=CodeOptions(simple=False))))

    # symbol count past the alphabet
    bits = header(8, 8)
    for field, width in ((0, 1), (0, 1), (0, 1), (0, 1), (0, 4)):
        bits.write(field, width)
    for position in range(4):
        bits.write(1 if position in (2, 3) else 0, 3)
    for field, width in ((1, 1), (4, 3), (279, 10)):
        bits.write(field, width)
    add("bad_symbol_count", "directed", "code length count of 281 for a 280-symbol alphabet",
        riff_container(bits.to_bytes() + bytes(16)))

    # run past the alphabet
    bits = header(8, 8)
    for field, width in ((0, 1), (0, 1), (0, 1)):
        bits.write(field, width)
    writer.write_code(bits, [1] + [0] * (ALPHABET_GREEN - 1), CodeOptions())
    for _ in range(3):
        writer.write_code(bits, [1] + [0] * 255, CodeOptions())
    bits.write(0, 1)
    bits.write(0, 4)
    bits.write(0, 3)
    bits.write(1, 3)
    bits.write(0, 3)
    bits.write(0, 3)
    bits.write(0, 1)
    bits.write(127, 7)
    add("bad_run_past_alphabet", "directed", "run of 138 zero lengths in a 40-symbol code",
        riff_container(bits.to_bytes() + bytes(16)))

    tokens = [("literal", 0xFF112233), ("copy", 2, 125)] + [("literal", 0xFF000000)] * 61
    add("bad_copy_before_start", "directed", "copy at distance 5 from pixel 1",
        encode(None, 8, 8, [], ImageOptions(tokens=tokens)))
    tokens = [("literal", 0xFF112233)] * 60 + [("copy", 6, 121)]
    add("bad_copy_past_end", "directed", "copy of 6 pixels from pixel 60 of 64",
        encode(None, 8, 8, [], ImageOptions(tokens=tokens)))

    # one- and two-pixel copies among literals, then a two-pixel copy from the last pixel
    rng = np.random.default_rng(59)
    width, height = 16, 8
    colors = random_pixels(rng, 24, opaque=True)
    tokens = [("literal", argb) for argb in colors[:4]]
    position = len(tokens)
    while position < width * height - 1:
        if rng.random() < 0.4:
            tokens.append(("literal", colors[int(rng.integers(24))]))
            position += 1
        else:
            length = min(int(rng.integers(1, 3)), width * height - 1 - position)
            tokens.append(("copy", length, writer.distance_code_for(length, width)))
            position += length
    tokens.append(("copy", 2, writer.distance_code_for(1, width)))
    add("bad_copy_past_end_groups", "directed",
        "two-pixel copy from the last pixel of 128, four code groups in 4x4 blocks",
        encode(None, width, height, [], ImageOptions(tokens=tokens, entropy_bits=2,
                                                     groups=lambda x, y: (x + 2 * y) % 4)))


def truncated_cases():
    rng = np.random.default_rng(81)
    pixels = random_pixels(rng, 24 * 16, colors=50)
    whole = encode(pixels, 24, 16, [Transform(SUBTRACT_GREEN)], ImageOptions(cache_bits=4))
    add("trunc_header", "directed", "file ends inside the header", whole[:23])
    add("trunc_codes", "directed", "file ends inside the prefix codes", whole[:40])
    add("trunc_data", "directed", "file ends halfway through the pixels",
        whole[:len(whole) // 2 + 40])
    for cut in range(1, 8):
        if webp_model.decode(whole[:-cut]).error == webp_model.ERR_TRUNCATED:
            break
    add("trunc_last_bits", "directed", "last %d byte(s) of the pixel data missing" % cut,
        whole[:-cut])

    # ends inside or right after the RIFF and VP8L size fields
    for size, purpose in ((6, "file ends inside the RIFF size field"),
                          (8, "file ends right after the RIFF size field"),
                          (18, "file ends inside the VP8L chunk size field"),
                          (20, "file ends right after the VP8L chunk size field")):
        add("trunc_size_%d" % size, "directed", purpose, whole[:size])


# Valid files sent with one beat that breaks the stream framing, which the decoder reports
# as malformed. The beats are listed with their tkeep and tlast.
def framing_cases():
    rng = np.random.default_rng(83)
    data = encode(random_pixels(rng, 24 * 24, colors=40), 24, 24, [], ImageOptions(cache_bits=3))
    beat = 40
    assert len(data) > 8 * (beat + 4)
    add("keep_hole", "framing", "tkeep 0xef on beat %d, byte 4 not kept" % beat, data,
        beats=[(beat, 0xEF, 0)])
    add("keep_low_clear", "framing", "tkeep 0xfe on beat %d, byte 0 not kept" % beat, data,
        beats=[(beat, 0xFE, 0)])
    add("keep_partial", "framing", "tkeep 0x0f without tlast on beat %d" % beat, data,
        beats=[(beat, 0x0F, 0)])
    add("keep_empty", "framing", "tkeep 0x00 without tlast on beat %d" % beat, data,
        beats=[(beat, 0x00, 0)])


def format_cases():
    rng = np.random.default_rng(91)
    pixels = random_pixels(rng, 64, colors=5)
    valid = encode(pixels, 8, 8)
    add("fmt_riff", "directed", "RIFF tag wrong", b"RIFX" + valid[4:])
    add("fmt_webp", "directed", "WEBP tag wrong", valid[:8] + b"WEBQ" + valid[12:])
    add("fmt_signature", "directed", "signature byte 0x2e", encode(pixels, 8, 8, signature=0x2E))
    add("fmt_version", "directed", "version 1", encode(pixels, 8, 8, version=1))
    array = np.zeros((16, 16, 3), np.uint8)
    array[4:12, 4:12] = (200, 40, 40)
    stream = io.BytesIO()
    Image.fromarray(array).save(stream, "WEBP", lossless=False, quality=60)
    add("fmt_lossy", "directed", "lossy VP8 file", stream.getvalue())
    add("hdr_alpha_unused", "directed", "alpha flag clear, opaque pixels",
        encode([value | 0xFF000000 for value in pixels], 8, 8, alpha_used=False))


# =============================================================================
# Faults after an error or ABORT, and the order of faults
# =============================================================================

# Smallest packet length at which the model reports the copy's own fault, so
# the packet's last byte holds the copy's last bit.
def copy_end_length(data, code):
    for length in range(25, len(data) + 1):
        error = webp_model.decode(data[:length]).error
        if error == code:
            return length
        assert error == webp_model.ERR_TRUNCATED, (length, error)
    raise ValueError("no packet length gives code %d" % code)


# zero bytes after the image, inside the VP8L chunk
def with_tail(data, count):
    return riff_container(data[20:] + bytes(count))


def abort_cases():
    rng = np.random.default_rng(97)

    # predictor or cross-color with a cached sub-image, subtract green, a main
    # cache and three code groups, then bytes after the image
    pixels = random_pixels(rng, 8 * 6, colors=9)
    sub = ImageOptions(cache_bits=2, tokenizer=Tokenizer(lz77=False))
    main = ImageOptions(cache_bits=3, entropy_bits=2, groups=lambda x, y: (x + 2 * y) % 3)
    def modes(x, y):
        return (5 * x + 3 * y) % 14

    def multipliers(x, y):
        return (29 * x + 7) & 255, (53 * y + 140) & 255, (11 * x + 17 * y + 200) & 255

    spatial = (("predictor", Transform(PREDICTOR, bits=2, block=modes, options=sub)),
               ("cross_color", Transform(CROSS_COLOR, bits=2, block=multipliers, options=sub)))
    for name, transform in spatial:
        add("abort_flush_" + name, "directed",
            "8x6, %s with a 2-bit cache, subtract green, 3-bit cache, 3 groups, 16 bytes after"
            % name.replace("_", "-"),
            with_tail(encode(pixels, 8, 6, [transform, Transform(SUBTRACT_GREEN)], main), 16))

    pixels = random_pixels(rng, 16 * 8, colors=7)
    add("abort_pixels_16x8", "directed", "16x8, 4-bit cache and copies",
        encode(pixels, 16, 8, [], ImageOptions(cache_bits=4)))

    pixels = random_pixels(rng, 40 * 3, colors=6)
    add("abort_width_40", "directed", "40x3, width field in the third beat",
        encode(pixels, 40, 3))


# A packet cut inside its last copies, so the read past its end is found while
# the copies before it still wait in the engine
def queued_abort_cases():
    width, height, length = 32, 32, 128
    tokens = [("literal", 0xFF3A6C90)]
    for position in range(1, width * height, length):
        tokens.append(("copy", min(length, width * height - position),
                       writer.distance_code_for(1, width)))
    cut = encode(None, width, height, [], ImageOptions(tokens=tokens))[:-2]
    result = webp_model.decode(cut)
    assert result.error == webp_model.ERR_TRUNCATED
    copies = sum(token.startswith("COPY") for token in result.tokens)
    assert copies >= 6, copies
    add("abort_queued_32x32", "directed",
        "32x32, a literal and copies of %d at distance 1, cut 2 bytes early after %d copies"
        % (length, copies), cut)


# A copy whose fault is found only after its last bit, with the packet cut 0
# to 7 bytes after that bit
def order_cases():
    rng = np.random.default_rng(101)
    width, height = 16, 8
    tokens = [("literal", int(value)) for value in rng.integers(0, 1 << 32, 40, dtype=np.uint64)]
    tokens.append(("copy", 3, 41 + 120))
    tokens = fill_tokens(tokens, width * height, rng)
    whole = encode(None, width, height, [], ImageOptions(tokens=tokens))
    start_cut = copy_end_length(whole, webp_model.ERR_MALFORMED)

    width, height = 64, 130
    tokens = [("literal", int(value)) for value in rng.integers(0, 1 << 32, 64, dtype=np.uint64)]
    tokens += [("copy", 4096, 1), ("copy", 4040, 121)]
    tokens = fill_tokens(tokens, 8200, rng)
    tokens.append(("copy", 8, 8193 + 120))
    tokens = fill_tokens(tokens, width * height, rng)
    distant = encode(None, width, height, [], ImageOptions(tokens=tokens))
    distant_cut = copy_end_length(distant, webp_model.ERR_DISTANCE)

    for extra in range(8):
        add("order_copy_start_cut%d" % extra, "directed",
            "copy from before pixel 0 at pixel 40, packet ends %d bytes after it" % extra,
            whole[:start_cut + extra])

    # each of these takes over 8,200 cycles, so only four cuts
    for extra in (0, 2, 4, 7):
        add("order_copy_8193_cut%d" % extra, "directed",
            "copy at distance 8193 at pixel 8200, packet ends %d bytes after it" % extra,
            distant[:distant_cut + extra])


# A faulty copy queued behind a long copy, so the engine checks it a thousand
# cycles or more after it was read, and a later fault that the front end finds
# meanwhile. A sub-image holds at most 4,096 pixels, so a copy in one that goes
# past the window starts before its first pixel, and only the main image can
# hold a code-5 copy. Each file is also written with the copy mended, which
# must give the later fault's own code.
def late_order_cases():
    rng = np.random.default_rng(103)

    # 256x260: 3-bit blocks give a 32x33 sub-image, 2-bit blocks 64x65 = 4,160
    width, height = 256, 260
    sub_pixels = 32 * 33
    flat = [0xFF000000] * (width * height)
    long_copy = sub_pixels - 16
    one_back = writer.distance_code_for(1, 32)
    main_tokens = [("literal", 0xFF000000)]
    for position in range(1, width * height, 4096):
        main_tokens.append(("copy", min(4096, width * height - position),
                            writer.distance_code_for(1, width)))

    def files(distance_code):
        sub = ImageOptions(tokens=[("literal", 0xFF000100), ("copy", long_copy, one_back),
                                   ("copy", 15, distance_code)])
        late = Transform(PREDICTOR, bits=3, block=lambda x, y: 1, options=sub)
        again = Transform(PREDICTOR, bits=3, block=lambda x, y: 1)
        cross = Transform(CROSS_COLOR, bits=2, block=lambda x, y: (0, 0, 0))
        main = ImageOptions(tokens=main_tokens)
        entropy = ImageOptions(tokens=main_tokens, entropy_bits=2, groups=lambda x, y: 0)
        cache = ImageOptions(tokens=main_tokens, cache_bits=12)
        return (
            ("order_late_start_size", "then cross-color of 2-bit blocks, 4,160 blocks",
             webp_model.ERR_SUBIMAGE, encode(flat, width, height, [late, cross], main)),
            ("order_late_start_entropy", "then an entropy image of 2-bit blocks, 4,160 blocks",
             webp_model.ERR_SUBIMAGE, encode(flat, width, height, [late], entropy)),
            ("order_late_start_repeat", "then the predictor again",
             webp_model.ERR_MALFORMED, encode(flat, width, height, [late, again], main)),
            ("order_late_start_cache", "then a main cache of 12 bits",
             webp_model.ERR_MALFORMED, encode(flat, width, height, [late], cache)),
        )

    # the copy starts one pixel before pixel 0
    mended = files(one_back)
    for (name, purpose, code, data), (_, _, _, good) in zip(files(120 + long_copy + 2), mended):
        assert webp_model.decode(good).error == code, name
        add(name, "directed",
            "256x260, predictor sub-image copy from before pixel 0 after a %d-pixel copy, %s"
            % (long_copy, purpose), data)

    # 64x130: copy at distance 8193 at pixel 8200, right behind two long copies
    width, height = 64, 130
    head = [("literal", int(value)) for value in rng.integers(0, 1 << 32, 64, dtype=np.uint64)]
    head += [("copy", 4096, 1), ("copy", 4040, 121)]
    tail = [("literal", 0xFF102030), ("copy", 200, 121)]

    def distant(distance_code):
        tokens = head + [("copy", 8, distance_code)] + tail
        return encode(None, width, height, [], ImageOptions(tokens=tokens))

    assert webp_model.decode(distant(121)).error == webp_model.ERR_MALFORMED
    add("order_late_8193_past_end", "directed",
        "copy at distance 8193 at pixel 8200 after copies of 4096 and 4040 pixels, "
        "then a copy of 200 from pixel 8209 of 8320", distant(8193 + 120))


# =============================================================================
# Output
# =============================================================================

def copy_runs(result):
    """First and last output pixel of every copy and every run of cache hits of the main
    image. A bundled image puts several output pixels in each decoded pixel."""
    bits = 0
    for transform in result.transforms:
        if transform["kind"] == webp_model.COLOR_INDEXING:
            bits = transform["bits"]
    width = result.width
    coded_width = -(-width >> bits)

    spans = []
    main = False
    position = 0
    hits_from = None
    for token in result.tokens + ["END"]:
        fields = token.split()
        if fields[0] == "IMAGE":
            main = int(fields[1]) == webp_model.DEST_MAIN
            position = 0
            continue
        if not main:
            continue
        if fields[0] != "CACHE" and hits_from is not None:
            spans.append((hits_from, position - 1))
            hits_from = None
        if fields[0] == "CACHE":
            if hits_from is None:
                hits_from = position
            position += 1
        elif fields[0] == "COPY":
            length = int(fields[1])
            spans.append((position, position + length - 1))
            position += length
        elif fields[0] == "LIT":
            position += 1

    def first_pixel(position):
        row, column = divmod(position, coded_width)
        return row * width + (column << bits)

    def last_pixel(position):
        row, column = divmod(position, coded_width)
        return row * width + min(width, (column + 1) << bits) - 1

    return [(first_pixel(first), last_pixel(last)) for first, last in spans]


def runs_hex(result):
    runs = copy_runs(result)
    lines = ["// generated by %s" % GENERATOR, "%08x" % len(runs)]
    for first, last in runs:
        lines += ["%08x" % first, "%08x" % last]
    return "\n".join(lines) + "\n"


def costs_hex(costs):
    lines = ["// generated by %s" % GENERATOR, "%08x" % len(costs)]
    for first, last, copies in costs:
        lines += ["%08x" % first, "%08x" % last, "%08x" % copies]
    return "\n".join(lines) + "\n"


# beat number, then tlast in bit 8 and tkeep in bits 7:0
def beats_hex(beats):
    lines = ["// generated by %s" % GENERATOR, "%08x" % len(beats)]
    for beat, keep, last in beats:
        lines += ["%08x" % beat, "%08x" % (last << 8 | keep)]
    return "\n".join(lines) + "\n"


# The file itself decodes, and the broken beat makes it malformed.
def framing_result(data, groups):
    result = webp_model.decode(data, groups)
    assert result.error == 0
    result.error = webp_model.ERR_MALFORMED
    result.pixels = []
    return result


def check(case):
    problem = reference.compare(case.data)
    if problem:
        raise SystemExit("%s: %s" % (case.name, problem))


def main():
    parser = argparse.ArgumentParser(description="Write the decoder test cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..",
                                                      "tests", "cases"))
    parser.add_argument("--groups", type=int, default=8)
    args = parser.parse_args()

    workload_cases()
    photo_cases()
    encoder_cases()
    transform_cases()
    cache_cases()
    copy_cases()
    short_copy_cases()
    large_image_cases()
    group_cases()
    rate_cases()
    rate_short_copy_cases()
    short_fit_cases()
    code_cases()
    pool_cases()
    limit_cases()
    malformed_cases()
    truncated_cases()
    framing_cases()
    format_cases()
    abort_cases()
    queued_abort_cases()
    order_cases()
    late_order_cases()

    names = [case.name for case in CASES]
    assert len(names) == len(set(names))
    os.makedirs(args.out, exist_ok=True)
    for stale in os.listdir(args.out):
        if stale.endswith((".webp", ".hex")) and stale.split(".")[0] not in names:
            os.remove(os.path.join(args.out, stale))

    lines = ["# generated by %s, do not edit" % GENERATOR,
             "# name error set pixels purpose"]
    totals = {}
    for case in CASES:
        check(case)
        if case.beats:
            result = framing_result(case.data, args.groups)
        else:
            result = webp_model.decode(case.data, args.groups)
        case.result = result
        base = os.path.join(args.out, case.name)
        with open(base + ".webp", "wb") as handle:
            handle.write(case.data)
        with open(base + ".stream.hex", "w") as handle:
            handle.write(webp_model.stream_hex(case.data))
        with open(base + ".pixels.hex", "w") as handle:
            handle.write(webp_model.pixels_hex(result))
        if case.runs and result.error == 0:
            with open(base + ".runs.hex", "w") as handle:
                handle.write(runs_hex(result))
        if case.costs:
            assert result.error == 0
            with open(base + ".costs.hex", "w") as handle:
                handle.write(costs_hex(case.costs))
        if case.beats:
            with open(base + ".beats.hex", "w") as handle:
                handle.write(beats_hex(case.beats))
        lines.append("%-28s %d %-9s %6d %s" % (case.name, result.error, case.group,
                                               len(result.pixels), case.purpose))
        key = case.group if result.error == 0 else "error"
        totals[key] = totals.get(key, 0) + (len(result.pixels) if result.error == 0 else
                                            result.width * result.height)
    with open(os.path.join(args.out, "index.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    errors = {}
    for case in CASES:
        errors[case.result.error] = errors.get(case.result.error, 0) + 1
    print("%d cases, all checked against the reference decoder" % len(CASES))
    print("cases by error code: " + ", ".join("%d: %d" % item for item in sorted(errors.items())))
    for key in sorted(totals):
        print("pixels %-9s %7d" % (key, totals[key]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
