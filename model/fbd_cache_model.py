from fbd_model import INDEX_MASK, NUM_LAYERS, mask

SETS = 64
WAYS = 2
GROUP_SIZE = 8
LAST_GROUP = mask(21)


class HeaderCacheModel:
    """Header fills of the header unit, for requests that each reach the cache after every
    earlier fill has completed. Only then are the fills independent of timing, and the model
    gives their group addresses (header byte address bits 39 to 8) in issue order."""

    def __init__(self, word_error=lambda address: False):
        self.word_error = word_error
        self.valid = [[False] * SETS for _ in range(WAYS)]
        self.tag = [[None] * SETS for _ in range(WAYS)]
        self.lru = [0] * SETS                  # way to replace next
        self.protect = [False] * SETS
        self.protect_way = [0] * SETS
        self.protect_layer = 0
        self.held = None                       # set group of the protected group in use
        self.seen = [False] * NUM_LAYERS
        self.last_group = [0] * NUM_LAYERS
        self.last_y = [0] * NUM_LAYERS
        self.row_target = [None] * NUM_LAYERS
        self.hits = 0
        self.misses = 0

    def invalidate(self):
        for way in range(WAYS):
            self.valid[way] = [False] * SETS
        self.protect = [False] * SETS
        self.held = None
        self.seen = [False] * NUM_LAYERS
        self.row_target = [None] * NUM_LAYERS

    # LOOKUP
    def hit_way(self, layer, index):
        set_number = index % SETS
        found = None
        for way in range(WAYS):
            if self.valid[way][set_number] and self.tag[way][set_number] == (layer, index // SETS):
                found = way
        return found

    def release(self):
        """The layer's lookups have entered another group: the group in use loses its protection."""
        if self.held is not None:
            for member in range(self.held * GROUP_SIZE, (self.held + 1) * GROUP_SIZE):
                self.protect[member] = False
            self.held = None

    def hit(self, set_number, way):
        if self.protect[set_number] and self.protect_way[set_number] == way:
            self.held = set_number // GROUP_SIZE
        self.lru[set_number] = 1 - way

    # FILLS
    def victim(self, set_number):
        for way in range(WAYS):
            if not self.valid[way][set_number]:
                return way
        way = self.lru[set_number]
        if self.protect[set_number] and self.protect_way[set_number] == way:
            return 1 - way
        return way

    def fill(self, layer, group, address, row):
        ways = []
        error = False
        for beat in range(GROUP_SIZE):
            index = group * GROUP_SIZE + beat
            set_number = index % SETS
            way = self.victim(set_number)
            self.valid[way][set_number] = False
            self.tag[way][set_number] = (layer, index // SETS)
            self.lru[set_number] = 1 - way
            ways.append((set_number, way))
            error = error or self.word_error(address * GROUP_SIZE + beat)
        if error:
            return
        for set_number, way in ways:
            self.valid[way][set_number] = True
            if row:
                self.protect[set_number] = True
                self.protect_way[set_number] = way
        if row:
            self.protect_layer = layer
            if self.held == group % (SETS // GROUP_SIZE):
                self.held = None

    # REQUEST
    def request(self, layer, index, y, pitch, header_word):
        """Returns whether the request hits and the group addresses that it fetches."""
        if layer != self.protect_layer:
            self.protect = [False] * SETS
            self.held = None

        group = index // GROUP_SIZE
        if not self.seen[layer] or self.last_group[layer] != group:
            self.release()
        way = self.hit_way(layer, index)
        if way is None:
            self.misses += 1
        else:
            self.hits += 1
            self.hit(index % SETS, way)

        address = header_word // GROUP_SIZE
        row_index = index + pitch
        row_group = row_index // GROUP_SIZE
        row_address = (header_word + pitch) // GROUP_SIZE
        new_group = not self.seen[layer] or self.last_group[layer] != group
        new_row = not self.seen[layer] or self.last_y[layer] != y
        target = self.row_target[layer]

        fills = []
        if way is None:
            fills.append((group, address, False))
        if new_group and group != LAST_GROUP \
                and not (target is not None and group + 1 in (target, target + 1)):
            fills.append((group + 1, address + 1, False))
        if new_row and row_index <= INDEX_MASK and pitch != 0:
            if row_group not in (group, group + 1):
                fills.append((row_group, row_address, True))
                self.row_target[layer] = row_group
            if row_group != LAST_GROUP and row_group + 1 not in (group, group + 1):
                fills.append((row_group + 1, row_address + 1, True))

        self.seen[layer] = True
        self.last_group[layer] = group
        self.last_y[layer] = y
        for fill_group, fill_address, row in fills:
            self.fill(layer, fill_group, fill_address, row)
        return way is not None, [fill_address for _, fill_address, _ in fills]
