#!/usr/bin/env python3
# Design description of a patched copy of the project

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True)
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))

    # Point every source file of the design and the bench at the copy; the constraints stay
    def moved(paths):
        return [os.path.join(args.prefix, path) for path in paths]

    design['files'] = moved(design['files'])
    design['bench']['files'] = moved(design['bench']['files'])

    # Find the bench's includes, which name their folder, in the copy before the project root
    design['bench']['inc'] = [args.prefix] + moved(design['bench']['inc'])
    design['spec'] = os.path.join(args.prefix, design['spec'])
    design['model'] = os.path.join(args.prefix, design['model'])
    with open(args.out, 'w') as out:
        json.dump(design, out, indent=2)
        out.write('\n')
    print(f'eco: {len(design["files"])} design and {len(design["bench"]["files"])} bench files under {args.prefix}')


if __name__ == '__main__':
    main()
