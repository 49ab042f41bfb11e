#!/usr/bin/env python3
"""Writes a stage's stamp of input checksums, touching it only when a checksum changed.

usage: stamp.py STAMP [--text WORDS] INPUT..

A stage's target depends on its stamp, and the stamp is remade on every make call, so the
stage runs again when the content of an input changes, not when only its date does.
"""
import hashlib
import pathlib
import sys


def main(argv):
    stamp = pathlib.Path(argv[0])
    words = argv[1:]
    lines = []
    if len(words) >= 2 and words[0] == "--text":
        lines.append("text " + hashlib.sha256(words[1].encode()).hexdigest())
        words = words[2:]
    for name in words:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"stamp.py: {name} is missing", file=sys.stderr)
            return 1
        lines.append(hashlib.sha256(path.read_bytes()).hexdigest() + "  " + name)
    text = "\n".join(lines) + "\n"
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
