# ============================================================================
# odb_cells.py   Database loading and the logic-cell rule of the checks
# ============================================================================

import odb

# Taps, end caps, fill and decap carry no logic
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def load_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def is_logic_cell(master):
    """A standard cell that carries logic: no macro, pad, cover or physical-only cell."""
    if master.isBlock() or master.isPad() or master.isCover():
        return False
    if master.getType() in PHYSICAL_TYPES:
        return False
    return not master.getName().startswith(PHYSICAL_PREFIXES)
