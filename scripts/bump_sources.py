#!/usr/bin/env python3
"""Print the [power] sources of the slice's sign-off configuration.

Each rail has a bump site every 50 um along its M9 strap group, the two rails
staggered by 25 um. A bump's pad covers 16 um of the group, so it feeds each
of the group's four straps at five points 4 um apart.
"""
import argparse
import sys

DIE_WIDTH = 457.92
DIE_HEIGHT = 228.96
PITCH = 50.0
STRAP_SHIFTS = (-6.0, -2.0, 2.0, 6.0)
PAD_POINTS = (-8.0, -4.0, 0.0, 4.0, 8.0)
STRAP_HALF_WIDTH = 0.8
RAILS = {"VDD": (38.08, 14.48), "VSS": (13.08, 39.48)}


def sites(first, limit, pitch=PITCH):
    position = first
    while position < limit:
        yield position
        position += pitch


def main():
    # The derivative's outline differs, and a denser pattern puts more sites
    # along each group; the M9 groups themselves stay 50 um apart.
    parser = argparse.ArgumentParser()
    parser.add_argument('--die', nargs=2, type=float, metavar=('WIDTH', 'HEIGHT'),
                        default=(DIE_WIDTH, DIE_HEIGHT))
    parser.add_argument('--site-pitch', type=float, default=PITCH)
    args = parser.parse_args()
    width, height = args.die
    if args.site_pitch < 20.0:
        sys.exit('bump_sources: sites closer than 20 um would overlap their 16 um pads')
    for rail, (first_x, first_y) in RAILS.items():
        points = []
        for x in sites(first_x, width):
            for shift in STRAP_SHIFTS:
                # A group near the east edge keeps only the straps that lie
                # inside the die (the derivative's last VSS group has two).
                if x + shift + STRAP_HALF_WIDTH > width:
                    continue
                for y in sites(first_y, height - 8.0, args.site_pitch):
                    for step in PAD_POINTS:
                        points.append(f'["M9", {x + shift:.2f}, {y + step:.2f}]')
        sys.stdout.write(f"sources.{rail} = [{', '.join(points)}]\n")


if __name__ == "__main__":
    main()
