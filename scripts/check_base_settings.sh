#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
reference=${BASE_SETTINGS_REFERENCE:-scripts/base_settings.ref}

if ! grep -q '^file' "$reference" 2> /dev/null || ! grep -q '^section' "$reference"; then
  echo "SETTINGS FAIL: no reference in $reference"
  exit 1
fi
revision=$(awk -F'\t' '$1 == "revision" { print $2 }' "$reference")
differences=0
files=0
sections=0

# constraints
# every sdc/*.sdc enters the base's floorplan stage, a new one too
for path in sdc/*.sdc; do
  if ! awk -F'\t' '$1 == "sdc"' "$reference" | tr '\t ' '\n\n' | grep -qx "$path"; then
    echo "FAIL settings: $path is not in $revision and enters the base's floorplan stage"
    differences=$((differences + 1))
  fi
done

# stage scripts
while IFS=$'\t' read -r sum path; do
  files=$((files + 1))
  if [ ! -f "$path" ]; then
    echo "FAIL settings: $path is missing"
    differences=$((differences + 1))
  elif [ "$(sha256sum < "$path" | cut -d' ' -f1)" != "$sum" ]; then
    echo "FAIL settings: $path differs from $revision"
    differences=$((differences + 1))
  fi
done < <(awk -F'\t' '$1 == "file" { print $2 "\t" $3 }' "$reference")

# sections
while IFS=$'\t' read -r path name; do
  sections=$((sections + 1))
  changes=$(diff <(awk -F'\t' -v path="$path" -v name="$name" \
                     '$1 == "section" && $2 == path && $3 == name' "$reference" | cut -f4-) \
                 <(sed -n "/^# $name\$/,/^\$/p" "$path" 2> /dev/null) | sed -n 's/^</-/p; s/^>/+/p')
  if [ -n "$changes" ]; then
    echo "FAIL settings: $path section '$name' differs from $revision:"
    echo "$changes" | sed 's/^/  /'
    differences=$((differences + 1))
  fi
done < <(awk -F'\t' '$1 == "section" { print $2 "\t" $3 }' "$reference" | uniq)

if [ "$differences" -gt 0 ]; then
  echo "SETTINGS FAIL: $differences of the base's clock and floorplan settings differ from $revision"
  exit 1
fi
echo "SETTINGS PASS: the base's clock and floorplan settings ($files files, $sections sections) are those of $revision"
