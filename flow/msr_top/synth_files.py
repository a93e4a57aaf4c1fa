#!/usr/bin/env python3
"""Top synthesis sources: the top's file list less the black box's own RTL."""
import json
import re
import sys
from pathlib import Path

root, top_json, box_json = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
top_files = json.load(open(root / top_json))['files']
box = json.load(open(root / box_json))
box_files = set(box['files'])

# A file of the slice's list stays only if the top's own files name its
# module or package
own = [name for name in top_files if name not in box_files]
own_text = '\n'.join((root / name).read_text() for name in own)
kept = []
for name in top_files:
    stem = Path(name).stem
    if name in box_files and (stem == box['top'] or not re.search(rf'\b{stem}\b', own_text)):
        continue
    kept.append(str(root / name))
print(' '.join(kept))
