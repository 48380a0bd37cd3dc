"""Column packing after He et al., "Sparse-TPU: Adapting Systolic Arrays for
Sparse Matrices", ICS 2020, section 2 (greedy packing in 2.1, partition-wise
and relaxed-collision packing in 2.2), laid out on the tile's blocks."""

from spmv_model import COLUMNS, GROUP_LIMIT, LANES, MAX_ROWS, Job, encode_weight_block, frame_groups

INDEX_SPAN = 256


def lane_columns(xbar):
    columns = [[] for _ in range(LANES)]
    for c in range(COLUMNS):
        columns[(xbar >> (2 * c)) & 3].append(c)
    return columns


class Group:
    def __init__(self, lane, depth):
        self.lane = lane
        self.depth = depth
        self.columns = []
        self.row_count = [0] * MAX_ROWS
        self.collisions = 0

    def admits(self, rows_used, max_collisions):
        if len(self.columns) == GROUP_LIMIT:
            return False
        extra = 0
        for r in rows_used:
            if self.row_count[r] + 1 > self.depth:
                return False
            extra += self.row_count[r] > 0
        return self.collisions + extra <= max_collisions

    def add(self, column, rows_used):
        for r in rows_used:
            self.collisions += self.row_count[r] > 0
            self.row_count[r] += 1
        self.columns.append(column)


def pack_partition(nonzero, xbar, relaxed, max_collisions=4):
    """nonzero[column] = {row: value} of one partition and one pass.

    Greedy first fit: a column joins the first group of the first block that
    it fits, else a new block is opened. A lane feeding one PE column takes a
    collision-free group. With relaxed set, a lane feeding two or more PE
    columns takes a group with at most one collision a row and max_collisions
    a group, and the colliding entries go to the lane's second PE column,
    which receives the same elements by multicast."""
    feeds = lane_columns(xbar)
    blocks = []

    def new_block():
        block = []
        for lane in range(LANES):
            if feeds[lane]:
                depth = min(len(feeds[lane]), 2) if relaxed else 1
                block.append(Group(lane, depth))
        blocks.append(block)
        return block

    for column in sorted(nonzero):
        rows_used = sorted(nonzero[column])
        if not rows_used:
            continue
        placed = False
        for block in blocks:
            for group in block:
                limit = max_collisions if group.depth > 1 else 0
                if group.admits(rows_used, limit):
                    group.add(column, rows_used)
                    placed = True
                    break
            if placed:
                break
        if not placed:
            block = new_block()
            block[0].add(column, rows_used)
    return blocks


def place_entries(block, nonzero, xbar):
    """Entries of one block: entries[r][c] = (value, index)."""
    feeds = lane_columns(xbar)
    entries = [[(0, 0)] * COLUMNS for _ in range(MAX_ROWS)]
    for group in block:
        depth_used = [0] * MAX_ROWS
        for column in group.columns:
            for r, value in sorted(nonzero[column].items()):
                pe_column = feeds[group.lane][depth_used[r]]
                depth_used[r] += 1
                entries[r][pe_column] = (value, column % INDEX_SPAN)
    return entries


def pack_job(matrix, vector, rows, xbar, relaxed, rng, fill_to=0, padding="random", shuffle=True):
    """matrix[row][column] = value (sparse dict), len(vector) a multiple of 256.

    Returns a Job whose blocks follow the packed groups, and the dense
    product for cross-checking the tile model."""
    out_rows = max(matrix) + 1 if matrix else rows
    outputs = (out_rows + rows - 1) // rows
    passes = len(vector) // INDEX_SPAN
    feeds = lane_columns(xbar)

    packed = {}
    for p in range(passes):
        for o in range(outputs):
            nonzero = {}
            for local in range(rows):
                row = o * rows + local
                for column, value in matrix.get(row, {}).items():
                    if p * INDEX_SPAN <= column < (p + 1) * INDEX_SPAN and value != 0:
                        nonzero.setdefault(column, {})[local] = value
            packed[p, o] = (pack_partition(nonzero, xbar, relaxed), nonzero)
    blocks = max(1, max(len(found) for found, _ in packed.values()))
    if outputs * blocks > 128:
        raise ValueError("packed job does not fit one weight bank")

    weights = []
    stream = []
    for p in range(passes):
        for o in range(outputs):
            found, nonzero = packed[p, o]
            for k in range(blocks):
                block = found[k] if k < len(found) else []
                weights.extend(encode_weight_block(place_entries(block, nonzero, xbar)))
                groups = [[] for _ in range(LANES)]
                for group in block:
                    groups[group.lane] = [(column % INDEX_SPAN, vector[column]) for column in group.columns]
                for lane in range(LANES):
                    used = {index for index, _ in groups[lane]}
                    spare = [i for i in range(INDEX_SPAN) if i not in used]
                    rng.shuffle(spare)
                    target = max(fill_to, 1)
                    while len(groups[lane]) < target:
                        index = spare.pop()
                        groups[lane].append((index, vector[p * INDEX_SPAN + index]))
                    if shuffle:
                        rng.shuffle(groups[lane])
                stream.append(groups)
    vectors = frame_groups(stream, padding=padding, rng=rng)
    job = Job(passes=passes, outputs=outputs, blocks=blocks, xbar=xbar, weights=weights, vectors=vectors)

    dense = []
    for o in range(outputs):
        totals = []
        for local in range(rows):
            row = o * rows + local
            totals.append(sum(value * vector[column] for column, value in matrix.get(row, {}).items()))
        dense.append(totals)
    return job, dense


def random_matrix(rng, out_rows, columns, density):
    matrix = {}
    for row in range(out_rows):
        entries = {}
        for column in range(columns):
            if rng.random() < density:
                value = rng.randint(-128, 127) or 1
                entries[column] = value
        matrix[row] = entries
    return matrix
