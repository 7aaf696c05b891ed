// =============================================================================
// mru_tb_images.svh   Test images and reference reconstruction
// =============================================================================

// -----------------------------------------------------------------------------
// Image store
// -----------------------------------------------------------------------------
localparam int MAX_PIXELS = 4096;

string       image_name;
int          image_width;
int          image_height;
logic [15:0] image_data   [MAX_PIXELS];
logic [7:0]  image_expect [MAX_PIXELS];
logic [15:0] file_words   [MAX_PIXELS + 2];
logic [7:0]  file_results [MAX_PIXELS];
int unsigned image_random = 32'h1234_5678;

// a variable bound keeps Verilator from unrolling the loops over the store
int          image_limit  = MAX_PIXELS;

function automatic int unsigned next_random();
  image_random ^= image_random << 13;
  image_random ^= image_random >> 17;
  image_random ^= image_random << 5;
  return image_random;
endfunction

function automatic int random_range(int low, int high);
  return low + int'(next_random() % unsigned'(high - low + 1));
endfunction

function automatic logic [7:0] clip_level(int value);
  if (value < 0)
    return 8'd0;
  if (value > 255)
    return 8'd255;
  return 8'(value);
endfunction

function automatic logic [7:0] min_level(logic [7:0] a, logic [7:0] b);
  return a < b ? a : b;
endfunction

function automatic void set_pixel(int x, int y, logic [7:0] mask, logic [7:0] marker);
  image_data[y * image_width + x] = {mask, marker};
endfunction

function automatic void new_image(string name, int width, int height);
  image_name   = name;
  image_width  = width;
  image_height = height;
  for (int i = 0; i < image_limit; i++)
    image_data[i] = '0;
endfunction

// -----------------------------------------------------------------------------
// Reference reconstruction
// -----------------------------------------------------------------------------
// Geodesic reconstruction by dilation with 8-connectivity. A pixel whose value
// rises is queued again, so the loop ends at the same fixed point as iterated
// 3 x 3 dilation under the mask, in far fewer steps on long chains.
function automatic void compute_reference();
  int pixels = image_width * image_height;
  int queue [$];

  for (int i = 0; i < pixels; i++) begin
    image_expect[i] = min_level(image_data[i][7:0], image_data[i][15:8]);
    queue.push_back(i);
  end

  while (queue.size() > 0) begin
    int p = queue.pop_front();
    int x = p % image_width;
    int y = p / image_width;
    for (int dy = -1; dy <= 1; dy++)
      for (int dx = -1; dx <= 1; dx++) begin
        int nx = x + dx;
        int ny = y + dy;
        if (nx >= 0 && nx < image_width && ny >= 0 && ny < image_height) begin
          int q = ny * image_width + nx;
          logic [7:0] reach = min_level(image_expect[p], image_data[q][15:8]);
          if (reach > image_expect[q]) begin
            image_expect[q] = reach;
            queue.push_back(q);
          end
        end
      end
  end
endfunction

// -----------------------------------------------------------------------------
// Generated images
// -----------------------------------------------------------------------------
// Used for random jobs, and for any named case that tests/cases does not hold.
function automatic void make_workload(string name, int width, int height);
  new_image(name, width, height);
  for (int y = 0; y < height; y++)
    for (int x = 0; x < width; x++)
      set_pixel(x, y, clip_level(40 + x + y / 2 + random_range(-3, 3)), 8'd0);

  // blobs
  for (int blob = 0; blob < 9; blob++) begin
    int cx     = random_range(0, width - 1);
    int cy     = random_range(0, height - 1);
    int radius = random_range(2, 8);
    int level  = random_range(120, 230);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        if ((x - cx) * (x - cx) + (y - cy) * (y - cy) <= radius * radius)
          set_pixel(x, y, clip_level(level - 2 * ((x - cx) * (x - cx) + (y - cy) * (y - cy)) / (radius + 1)
                                     + random_range(-3, 3)), 8'd0);
  end

  // small defects
  for (int defect = 0; defect < 24; defect++) begin
    int x = random_range(0, width - 1);
    int y = random_range(0, height - 1);
    set_pixel(x, y, defect % 2 ? 8'd250 : 8'd5, 8'd0);
  end

  // marker is mask minus 24
  for (int i = 0; i < width * height; i++)
    image_data[i][7:0] = clip_level(int'(image_data[i][15:8]) - 24);
endfunction

function automatic void make_flat(string name, int width, int height);
  new_image(name, width, height);
  for (int i = 0; i < width * height; i++)
    image_data[i] = {8'd100, 8'd76};
endfunction

// Columns with x mod 4 = 0 sit above their neighbours, so most roots fall in
// bank 0 and bank 4 and the finds of every pixel meet there.
function automatic void make_contention(string name);
  new_image(name, 64, 64);
  for (int y = 0; y < image_height; y++)
    for (int x = 0; x < image_width; x++)
      set_pixel(x, y, x % 4 == 0 ? 8'd200 - 8'(y) : 8'd100 + 8'(random_range(0, 2)), 8'd0);
  for (int i = 0; i < image_width * image_height; i++)
    image_data[i][7:0] = clip_level(int'(image_data[i][15:8]) - random_range(0, 60));
endfunction

// A one-pixel serpentine path at level 200 over a background of 10, seeded at
// its start, so the value must travel the whole path.
function automatic void make_chain(string name);
  new_image(name, 64, 64);
  for (int y = 0; y < image_height; y++)
    for (int x = 0; x < image_width; x++) begin
      bit on_path = (y % 2 == 0) || (y % 4 == 1 && x == 63) || (y % 4 == 3 && x == 0);
      set_pixel(x, y, on_path ? 8'd200 : 8'd10, 8'd0);
    end
  set_pixel(0, 0, 8'd200, 8'd200);
endfunction

function automatic void make_plateau(string name, int width, int height);
  new_image(name, width, height);
  for (int i = 0; i < width * height; i++)
    image_data[i] = {8'd100, 8'd0};
  image_data[0] = {8'd100, 8'd100};
endfunction

// Runs of equal levels with the sequence 40, 41, 40 at the start of each row.
function automatic void make_scatter_runs(string name);
  new_image(name, 64, 8);
  for (int y = 0; y < image_height; y++)
    for (int x = 0; x < image_width; x++) begin
      logic [7:0] level;
      if (x < 3)
        level = x == 1 ? 8'd41 : 8'd40;
      else
        level = 8'd40 + 8'((x / random_range(1, 6)) % 3);
      set_pixel(x, y, level, 8'(random_range(0, 45)));
    end
endfunction

// Equal levels seeded at the last pixel in serpentine order, so every link
// points at a pixel that the resolve pass meets later.
function automatic void make_resolve_chain(string name);
  new_image(name, 64, 3);
  for (int i = 0; i < image_width * image_height; i++)
    image_data[i] = {8'd5, 8'd0};
  set_pixel(63, 2, 8'd5, 8'd5);
endfunction

function automatic void make_small_a(string name);
  new_image(name, 16, 16);
  for (int i = 0; i < image_width * image_height; i++)
    image_data[i] = {8'd100, 8'd60};
  set_pixel(5, 9, 8'd200, 8'd150);
endfunction

// A block of level 200 on a background of 0, with marker equal to mask, so
// no pixel is linked and the only waits are sequencer reads behind union
// writes.
function automatic void make_block(string name, int width, int height, int left, int top, int block_width,
                                   int block_height);
  new_image(name, width, height);
  for (int y = top; y < top + block_height; y++)
    for (int x = left; x < left + block_width; x++)
      set_pixel(x, y, 8'd200, 8'd200);
endfunction

// Column 1 raised to 200 over a plateau of 100 seeded at (0, 0)
function automatic void make_column_seed(string name);
  new_image(name, 4, 4);
  for (int y = 0; y < image_height; y++)
    for (int x = 0; x < image_width; x++)
      set_pixel(x, y, x == 1 ? 8'd200 : 8'd100, 8'd0);
  set_pixel(0, 0, 8'd100, 8'd100);
endfunction

// The centre links three roots that touch no other, north, south-west and
// south-east, and the last one must still rise to the north one's value.
function automatic void make_saddle(string name);
  new_image(name, 3, 3);
  for (int i = 0; i < image_width * image_height; i++)
    image_data[i] = {8'd5, 8'd0};
  set_pixel(1, 0, 8'd200, 8'd120);
  set_pixel(1, 1, 8'd150, 8'd0);
  set_pixel(0, 2, 8'd190, 8'd60);
  set_pixel(2, 2, 8'd180, 8'd50);
endfunction

function automatic void make_random(string name, int width, int height);
  int style  = random_range(0, 3);
  int spread = random_range(1, 255);
  int base   = random_range(0, 255 - spread);
  new_image(name, width, height);
  for (int y = 0; y < height; y++)
    for (int x = 0; x < width; x++) begin
      int mask;
      int marker;
      case (style)
        0:       mask = base + random_range(0, spread);
        1:       mask = base + random_range(0, 3);
        2:       mask = base + (x * 7 + y * 3) % (spread + 1);
        default: mask = random_range(0, 1) ? base : base + spread;
      endcase
      if (random_range(0, 3) == 0)
        marker = random_range(0, 255);
      else
        marker = mask - random_range(0, 40);
      set_pixel(x, y, clip_level(mask), clip_level(marker));
    end
endfunction

function automatic void make_named(string name);
  case (name)
    "workload":      make_workload(name, 64, 64);
    "contention":    make_contention(name);
    "flat":          make_flat(name, 64, 64);
    "chain":         make_chain(name);
    "plateau_row":   make_plateau(name, 64, 1);
    "plateau_col":   make_plateau(name, 1, 64);
    "scatter_runs":  make_scatter_runs(name);
    "resolve_chain": make_resolve_chain(name);
    "small_a":       make_small_a(name);
    "block_a":       make_block(name, 4, 4, 0, 1, 3, 1);
    "block_b":       make_block(name, 5, 3, 0, 0, 2, 3);
    "block_c":       make_block(name, 4, 4, 1, 1, 3, 2);
    "column_seed":   make_column_seed(name);
    "saddle":        make_saddle(name);
    default:         make_random(name, random_range(1, 64), random_range(1, 64));
  endcase
endfunction

// -----------------------------------------------------------------------------
// Case files
// -----------------------------------------------------------------------------
function automatic bit file_exists(string path);
  int handle = $fopen(path, "r");
  if (handle == 0)
    return 0;
  $fclose(handle);
  return 1;
endfunction

// Loads tests/cases/NAME.roi and checks NAME.res against the reference.
// Returns 0 when the case is not there.
function automatic bit read_case(string name);
  string roi_path = {"tests/cases/", name, ".roi"};
  string res_path = {"tests/cases/", name, ".res"};
  int    pixels;

  if (!file_exists(roi_path))
    return 0;
  for (int i = 0; i < image_limit + 2; i++)
    file_words[i] = 'x;
  $readmemh(roi_path, file_words);
  if ($isunknown(file_words[0]) || $isunknown(file_words[1]) || file_words[0] < 1 || file_words[0] > 64
      || file_words[1] < 1 || file_words[1] > 64) begin
    `BENCH_ERROR(("%s: size %h x %h is out of range", roi_path, file_words[0], file_words[1]))
    return 0;
  end

  new_image(name, int'(file_words[0]), int'(file_words[1]));
  pixels = image_width * image_height;
  for (int i = 0; i < pixels; i++) begin
    image_data[i] = file_words[i + 2];
    if ($isunknown(image_data[i]))
      `BENCH_ERROR(("%s: pixel %0d is missing", roi_path, i))
  end
  compute_reference();

  if (file_exists(res_path)) begin
    for (int i = 0; i < image_limit; i++)
      file_results[i] = 'x;
    $readmemh(res_path, file_results);
    for (int i = 0; i < pixels; i++)
      if (file_results[i] !== image_expect[i]) begin
        `BENCH_ERROR(("%s: pixel (%0d, %0d) is %h in the file, %h by reconstruction", res_path,
                      i % image_width, i / image_width, file_results[i], image_expect[i]))
        break;
      end
  end
  return 1;
endfunction

function automatic void load_case(string name);
  if (!read_case(name)) begin
    make_named(name);
    compute_reference();
    $display("case %s: not in tests/cases, generated %0d x %0d", name, image_width, image_height);
  end
endfunction
