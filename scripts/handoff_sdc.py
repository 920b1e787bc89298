import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r'^\s*source\s+\$constraints_dir/(\S+)\s*$')
FOLDER = re.compile(r'^\s*set\s+constraints_dir\s')


def inline(path, seen):
    if path in seen:
        sys.exit(f'handoff_sdc: {path} sources itself')
    seen = seen | {path}
    lines = []
    for line in path.read_text().splitlines():
        if FOLDER.match(line):
            continue
        match = SOURCE.match(line)
        if match:
            included = path.parent / match.group(1)
            if not included.is_file():
                sys.exit(f'handoff_sdc: {path} sources {included}, which is missing')
            lines.extend(['', f'# {match.group(1)}'])
            lines.extend(inline(included, seen))
            lines.append('')
            continue
        if 'constraints_dir' in line or re.match(r'^\s*source\s', line):
            sys.exit(f'handoff_sdc: {path} has a line that this script cannot resolve: {line.strip()}')
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('mode_sdc', type=Path)
    parser.add_argument('output', type=Path)
    args = parser.parse_args()

    lines = [f'# Written by scripts/handoff_sdc.py from constraints/{args.mode_sdc.name} (make handoff-text); do not edit.']
    lines.extend(inline(args.mode_sdc, frozenset()))

    # Blank lines run together where the files joined
    text = re.sub(r'\n{3,}', '\n\n', '\n'.join(lines).strip('\n') + '\n')
    args.output.write_text(text)


if __name__ == '__main__':
    main()
