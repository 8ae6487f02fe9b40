#!/usr/bin/env python3
"""Write the design description of the frame-done levels.

Every RTL, bench, data and model path of design.json is moved to the patched
copy of the sources. The specification is shared by all levels.
"""
import json
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip('/')
design = json.load(open(source))


def moved(path):
    return f'{copy}/{path}'


design['files'] = [moved(path) for path in design['files']]
design['bench']['files'] = [moved(path) for path in design['bench']['files']]
design['bench']['data'] = [moved(path) for path in design['bench']['data']]
design['model'] = moved(design['model'])
json.dump(design, sys.stdout, indent=2)
print()
