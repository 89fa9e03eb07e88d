#!/bin/sh
# Run one of the project's own checks against the open-item list
# usage: open_item.sh KEY COMMAND...

key=$1
shift
listed=0
if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
  listed=1
fi

# run the check and judge its exit status
echo "open_item: $key: $*"
if "$@"; then
  if [ $listed -eq 1 ]; then
    echo "open_item: $key passes but is still listed in signoff/pending; remove the row"
    exit 1
  fi
  echo "open_item: $key passed"
  exit 0
fi
if [ $listed -eq 1 ]; then
  echo "open_item: $key failed and is listed in signoff/pending: $(grep "^$key[[:space:]]" signoff/pending | sed "s/^$key[[:space:]]*//")"
  exit 0
fi
echo "open_item: $key failed and is not listed in signoff/pending"
exit 1
