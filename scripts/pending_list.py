class PendingError(ValueError):
    pass


# rows of signoff/pending under CHECK.ITEM, each item with its reason; a row
# without a reason, or one under CHECK that names no item of it, is an error
def read_pending(path, check, items, what):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise PendingError(f"pending list {path} unreadable: {error}") from error
    prefix = check + "."
    pending = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            raise PendingError(f"{path} line {number} has no reason: {line}")
        key, reason = fields
        if not key.startswith(prefix):
            continue
        item = key[len(prefix):]
        if item not in items:
            raise PendingError(f"{path} line {number} names no {what}: {key}")
        pending[item] = reason.strip()
    return pending
